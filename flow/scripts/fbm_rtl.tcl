yosys -import

set out $::env(SYNTH_DIR)
file mkdir $out
set sources [lsort [glob rtl/*.sv]]

proc read_kit_cells {} {
    read_liberty -lib $::env(STDCELL_SLOW_LIB)
    foreach lib $::env(QUARTER_MACRO_LIBS) {
        read_liberty -lib $lib
    }
}

# Module names from a hierarchical elaboration, without slang's instance suffix.
proc elaborated_modules {args} {
    read_slang -D SYNTHESIS --ignore-assertions --best-effort-hierarchy {*}$args
    set modules {}
    foreach line [split [tee -q -s result.string ls] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "*modules:" $line]} continue
        lappend modules [regsub {\$.*$} $line ""]
    }
    return [lsort -unique $modules]
}

proc module_file {module} {
    set path [file join rtl $module.sv]
    if {![file exists $path]} {
        error "module $module has no file $path"
    }
    return $path
}

# QUARTER-ONLY FILES
read_kit_cells
set quarter_modules [elaborated_modules --top fbm_quarter {*}$sources]

design -reset
read_kit_cells
set top_modules [elaborated_modules --top fbm --blackboxed-module fbm_quarter {*}$sources]

set quarter_only {}
foreach module $quarter_modules {
    if {$module ni $top_modules} {
        lappend quarter_only [module_file $module]
    }
}
set top_files {}
foreach path $sources {
    if {$path ni $quarter_only} {
        lappend top_files $path
    }
}
puts "quarter-only files: [join $quarter_only { }]"
puts "top files: [join $top_files { }]"

# BLACK BOX
# The quarter enters the top's synthesis as its ports alone, so that the top does not wait for its layout.
design -reset
read_kit_cells
read_slang -D SYNTHESIS --ignore-assertions --top fbm_quarter {*}$sources
hierarchy -top fbm_quarter
blackbox fbm_quarter
hierarchy -top fbm_quarter -purge_lib
set stub [file join $out fbm_quarter_blackbox.v]
write_verilog -blackboxes $stub
lappend top_files $stub

set channel [open [file join $out rtl_files.txt] w]
puts $channel [join $top_files "\n"]
close $channel
