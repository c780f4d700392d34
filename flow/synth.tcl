# Synthesis of one level to the PDK's LVT cells at the slow corner
yosys -import

set design $::env(DESIGN)
set out_dir $::env(BUILD_DIR)
set cell_libs $::env(SYNTH_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)
set dont_use $::env(DONT_USE)

# cells and macros as boxes
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# RTL
set includes {}
foreach dir $::env(RTL_INCLUDE) {
    lappend includes -I$dir
}
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv {*}$includes $file
}
hierarchy -check -top $design
foreach box $::env(BLACKBOXES) {
    blackbox $box
}
hierarchy -check -top $design

# generic synthesis
# Adders stay generic here and ABC maps them for delay afterwards, because the PDK's full-adder
# cells made the 8x8 multipliers and the 32-bit accumulators too slow for the clock.
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge
renames -wire

# flops
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt
setundef -zero

# logic, mapped for minimum delay
# ABC gets no delay target, because Yosys fills a delay target only into its built-in scripts.
set constraints [file join $out_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
# ABC puts this load on every output of the logic it maps, flop inputs included, so it takes the
# ASAP7 platform's ABC load (ABC_LOAD_IN_FF, 3.898 fF) and not the SDC's 10 fF port load.
puts $handle "set_load 3.9"
close $handle
set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# checks and cell count
tee -o [file join $out_dir 1_synth_check.txt] check -assert -mapped
tee -o [file join $out_dir 1_synth_stat.txt] stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir 1_synth.v]
