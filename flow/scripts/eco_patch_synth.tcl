yosys -import

set top $::env(PATCH_TOP)
set out $::env(PATCH_DIR)
set liberty $::env(STDCELL_SLOW_LIB)
file mkdir $out

set dont_use {}
set channel [open [file join $::env(TECH_DIR) dont_use.txt] r]
foreach cell [split [string trim [read $channel]] "\n"] {
    lappend dont_use -dont_use $cell
}
close $channel

read_liberty -lib $liberty
read_slang -D SYNTHESIS --top $top $::env(PATCH_RTL)
hierarchy -check -top $top
synth -top $top -flatten -noabc

# REGISTER NAMES
# The same naming as the top's synthesis, so that each new flop carries the name of its register there.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
# The patch is small and far from the clock's limit, so ABC maps it for area.
dfflibmap -liberty $liberty {*}$dont_use
opt
set script [file join $out abc.script]
set channel [open $script w]
puts $channel "strash\ndc2\ndch -f\namap\ntopo"
close $channel
abc -liberty $liberty {*}$dont_use -script $script
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o [file join $out stat.txt] stat -liberty $liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $out synth.v]
write_json [file join $out patch.json]
