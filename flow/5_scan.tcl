# Scan flop swap: each DFFHQN becomes the SDFH of the same drive and flavor
source flow/settings.tcl
read_checkpoint 4_pdn
set block [ord::get_db_block]
set db [ord::get_db]
array set twin $scan_twin

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# The masters differ in their pins, so each flop is rebuilt under its own name.
# SI is tied to the flop's own QN until the chains are stitched: it adds no cell and no
# long net, and stitching replaces every SI connection.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> base flavor]} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin($base)_ASAP7_75t_$flavor] $name]
  foreach {pin net} [list D $data CLK $clock QN $output SE $scan_enable SI $output] {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
global_connect

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
puts "scan swap: $swapped flops now SDFH, [llength $left] storage cells without scan"
if {[llength $left] > 0} {
  error "storage cells without a scan twin: [lrange $left 0 9]"
}

write_checkpoint 5_scan
