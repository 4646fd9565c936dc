yosys -import

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set liberty $::env(STDCELL_SLOW_LIB)
file mkdir $out

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

set dont_use {}
foreach cell [read_lines [file join $::env(TECH_DIR) dont_use.txt]] {
    lappend dont_use -dont_use $cell
}

# CELLS AND BLACK BOXES
# Kit cells that the RTL instantiates (the clock gate) and the macros come in as black boxes from their Liberty.
read_liberty -lib $liberty
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -lib $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach override $::env(SYNTH_PARAMS) {
    lappend slang_args -G $override
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Flattening lets ABC work across unit boundaries. Every cell keeps its unit's instance path in its name.
synth -top $top -flatten -noabc
tee -o [file join $out generic_stat.txt] stat

# REGISTER NAMES
# Each flop is named after the register bit that it drives, so that the netlist and the RTL compare bit for bit.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $liberty {*}$dont_use
opt

set script [file join $out abc.script]
set channel [open $script w]
puts $channel "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $channel

set constraints [file join $out abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4\nset_load 0.006"
close $channel

# ABC gets no buffering pass, because repair_design buffers with placement in view.
abc -liberty $liberty {*}$dont_use -script $script -constr $constraints -D $::env(PERIOD_PS)
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_2 A X

# CHECKS AND REPORTS
tee -o [file join $out check.txt] check -mapped
tee -o [file join $out stat.txt] stat -liberty $liberty {*}[concat {*}[lmap lib $::env(MACRO_SLOW_LIBS) {list -liberty $lib}]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [file join $out synth.v]
