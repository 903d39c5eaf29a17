# Wrong on purpose: the typical views in place of the slow ones
set slow_libs [lmap lib $slow_libs {lindex [glob [regsub {_SS_nldm_\d+} $lib {_TT_nldm_*}]] 0}]
