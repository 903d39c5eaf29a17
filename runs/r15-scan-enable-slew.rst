r15: scan enable slews repaired on the routed design
====================================================

The layout of r14 up to the hold repair, then a setup stage that also lets
repair size and buffer the scan enable's leaves. The flow's own slew reading
found 8 of r14's 33 sign-off misses, and repair skips a net under case
analysis, so the stage lifts the case analysis on scan_en for that repair and
asks for 25% of margin: it found 80 slews over, added 26 buffers and resized
others (98 cells, 168 nets routed again), with 0 router violations after.
Final, slow corner, extracted: setup +28.9 ps, hold +19.5 ps.

The own checks ran on this layout (make own-checks). Sign-off run 4 (whole)
started on it but needs about two hours, for the constraint audits, and had
not finished when this pass landed; its slack, electrical and ir results are
not read. This is the layout that `make layout` builds from this commit.
