yosys -import

set out   $::env(OUT)
set ndata $::env(NDATA)
set fh    [open rtl/files.f]
set files [split [string trim [read $fh]]]
close $fh

# READ
# Copies marked keep_hierarchy stay separate modules, so no pass can merge them.
read_slang --keep-hierarchy --top hr_top -G NDATA=$ndata {*}$files

# SYNTHESIS
synth_ecp5 -top hr_top -nowidelut -json $out/hr_top.json
tee -q -o $out/stat.txt stat
