yosys -import

set out   $::env(OUT)
set ndata $::env(NDATA)
set fh    [open rtl/files.f]
set files [split [string trim [read $fh]]]
close $fh

# READ
# The primitive models give slang the cells' parameters and are kept as black boxes, so Yosys's own
# cells take their place. Copies marked keep_hierarchy stay separate modules, so no pass can merge them.
set prims    [lsort [glob sim/prims/*.sv]]
set blackbox {}
foreach prim $prims {
  lappend blackbox --blackboxed-module [file rootname [file tail $prim]]
}
read_slang --keep-hierarchy --top hr_top -G NDATA=$ndata {*}$prims {*}$files {*}$blackbox

# SYNTHESIS
synth_ecp5 -top hr_top -nowidelut -json $out/hr_top.json
tee -q -o $out/stat.txt stat
