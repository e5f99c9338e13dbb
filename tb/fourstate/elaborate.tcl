yosys -import

set out   $::env(OUT)
set ndata $::env(NDATA)
set fh    [open $::env(FILES)]
set files [split [string trim [read $fh]]]
close $fh

# READ
set prims    [lsort [glob sim/prims/*.sv]]
set blackbox {}
foreach prim $prims {
  lappend blackbox --blackboxed-module [file rootname [file tail $prim]]
}
read_slang --keep-hierarchy --top hr_top -G NDATA=$ndata {*}$prims {*}$files {*}$blackbox

# ELABORATE
hierarchy -top hr_top
yosys proc

# WRITE
write_verilog -noattr $out/hr_top_elab.v
