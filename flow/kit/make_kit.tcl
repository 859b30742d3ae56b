#!/usr/bin/env tclsh

set record 0
if {[lindex $argv 0] eq "-record"} {
    set record 1
    set argv [lrange $argv 1 end]
}
if {[llength $argv] != 3} {
    puts stderr "usage: make_kit.tcl ?-record? PLATFORM_DIR OUT_DIR SUMS_FILE"
    exit 2
}
lassign $argv platform out_dir sums_file
set platform [file normalize $platform]
set out_dir [file normalize $out_dir]

set corners {SS WC TT TC FF BC}
set flavours {LVT L SLVT SL RVT R}
set macros {fakeram_256x128 fakeram7_64x28 fakeram7_64x256}

proc fail {text} {
    puts stderr "make_kit: $text"
    exit 1
}

# Files are rewritten only when their content changes, so that make sees
# no new date on a kit that stayed the same.
proc write_if_changed {path text} {
    if {[file exists $path]} {
        set handle [open $path]
        set old [read $handle]
        close $handle
        if {$old eq $text} return
    }
    set handle [open $path.new w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $path.new $path
}

set read_files {}

proc need_file {path} {
    if {![file isfile $path]} { fail "missing $path" }
    lappend ::read_files $path
    return $path
}

# PLATFORM VARIABLES
# The platform's config.mk names its Liberty files through templates with a
# PLACEHOLDER for the Vt. Read those templates instead of globbing, because
# some groups ship two dated views of one corner.
set config [need_file $platform/config.mk]
set handle [open $config]
set text [regsub -all {\\\n} [read $handle] " "]
close $handle

set templates [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^\s*export\s+(\w+_T)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set templates $name [string trim $value]
    }
}

proc expand {value platform vt_tag} {
    set value [string map [list {$(LIB_DIR)} $platform/lib/NLDM {$(PLATFORM_DIR)} $platform] $value]
    return [string map [list PLACEHOLDER $vt_tag] $value]
}

# LIBERTY BY CORNER AND VT
set liberty [dict create]
foreach {corner prefix} $corners {
    set name ${prefix}_NLDM_LIB_FILES_T
    if {![dict exists $templates $name]} { fail "$config has no $name" }
    foreach {flavour tag} $flavours {
        set files {}
        foreach path [expand [dict get $templates $name] $platform $tag] {
            lappend files [need_file $path]
        }
        dict set liberty $corner $flavour $files
    }
}

# LEF
set tech_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
set cell_lef [dict create]
set cell_gds [dict create]
foreach {flavour tag} $flavours {
    dict set cell_lef $flavour [need_file $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
    dict set cell_gds $flavour [need_file $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds]
}

# MACRO VIEWS
# The SRAMs have a typical view only. It serves every corner, with the
# derate that the constraints put on it.
set macro_lef [dict create]
set macro_lib [dict create]
foreach macro $macros {
    dict set macro_lef $macro [need_file $platform/lef/$macro.lef]
    dict set macro_lib $macro [need_file $platform/lib/NLDM/$macro.lib]
}

# PLATFORM SCRIPTS
set tracks [need_file $platform/openRoad/make_tracks.tcl]
set layer_rc [need_file $platform/setRC.tcl]
set rcx_rules [need_file $platform/rcx_patterns.rules]
set klayout_tech [need_file $platform/KLayout/asap7.lyt]
set klayout_layers [need_file $platform/KLayout/asap7.lyp]

# KIT FILE SUMS
# Every file read above must match the committed SHA-256 list, so that a kit
# changed in place stops the build instead of passing unseen. Paths in the
# list are relative to the platform folder. -record rewrites the list after
# a deliberate kit update.
proc relative {path} {
    set prefix $::platform/
    if {[string first $prefix $path] == 0} { return [string range $path [string length $prefix] end] }
    return $path
}

set actual [dict create]
foreach line [split [exec sha256sum {*}[lsort -unique $read_files]] "\n"] {
    regexp {^([0-9a-f]{64}) [ *](.*)$} $line -> sum path
    dict set actual [relative $path] $sum
}

if {$record} {
    set lines {}
    foreach path [lsort [dict keys $actual]] { lappend lines "[dict get $actual $path]  $path" }
    write_if_changed $sums_file "[join $lines \n]\n"
}

set listed [dict create]
set number 0
if {![file isfile $sums_file]} { fail "missing $sums_file" }
set handle [open $sums_file]
foreach line [split [read $handle] "\n"] {
    incr number
    if {$line eq ""} continue
    if {![regexp {^([0-9a-f]{64})  (\S+)$} $line -> sum path]} { fail "$sums_file line $number: unparsed '$line'" }
    dict set listed $path $sum
}
close $handle

dict for {path sum} $actual {
    if {![dict exists $listed $path]} { fail "[file join $platform $path] is read but has no sum in $sums_file" }
    if {[dict get $listed $path] ne $sum} {
        fail "[file join $platform $path] changed: its SHA-256 is $sum, $sums_file has [dict get $listed $path]"
    }
}
dict for {path sum} $listed {
    if {![dict exists $actual $path]} { fail "$sums_file lists $path, which the kit set-up does not read" }
}

# MACRO COPIES
# OpenSTA keeps one library of a name, so a view read for a second corner
# would be dropped. Each corner gets a run-time copy under its own name.
file mkdir $out_dir/macros
set macro_corner_lib [dict create]
foreach macro $macros {
    set handle [open [dict get $macro_lib $macro]]
    set text [read $handle]
    close $handle
    foreach {corner prefix} $corners {
        set renamed [regsub "library\\s*\\(\\s*$macro\\s*\\)" $text "library (${macro}_$corner)"]
        if {$renamed eq $text} { fail "no library $macro in [dict get $macro_lib $macro]" }
        set copy $out_dir/macros/${macro}_$corner.lib
        write_if_changed $copy $renamed
        dict set macro_corner_lib $macro $corner $copy
    }
}

# TCL SET-UP
file mkdir $out_dir
set lines {}
lappend lines "set kit(platform) [list $platform]"
lappend lines "set kit(sums) [lindex [exec sha256sum $sums_file] 0]"
lappend lines "set kit(site) asap7sc7p5t"
lappend lines "set kit(row_height) 0.270"
lappend lines "set kit(site_width) 0.054"
lappend lines "set kit(tech_lef) [list $tech_lef]"
foreach {flavour tag} $flavours {
    lappend lines "set kit(cell_lef,$flavour) [list [dict get $cell_lef $flavour]]"
    lappend lines "set kit(cell_gds,$flavour) [list [dict get $cell_gds $flavour]]"
    lappend lines "set kit(suffix,$flavour) $tag"
}
foreach {corner prefix} $corners {
    foreach {flavour tag} $flavours {
        lappend lines "set kit(lib,$corner,$flavour) [list [dict get $liberty $corner $flavour]]"
    }
}
lappend lines "set kit(macros) [list $macros]"
foreach macro $macros {
    lappend lines "set kit(macro_lef,$macro) [list [dict get $macro_lef $macro]]"
    lappend lines "set kit(macro_lib,$macro) [list [dict get $macro_lib $macro]]"
    foreach {corner prefix} $corners {
        lappend lines "set kit(macro_lib,$macro,$corner) [list [dict get $macro_corner_lib $macro $corner]]"
    }
}
lappend lines "set kit(tracks) [list $tracks]"
lappend lines "set kit(layer_rc) [list $layer_rc]"
lappend lines "set kit(rcx_rules) [list $rcx_rules]"
lappend lines "set kit(klayout_tech) [list $klayout_tech]"
lappend lines "set kit(klayout_layers) [list $klayout_layers]"

write_if_changed $out_dir/kit.tcl "[join $lines \n]\n"

# MAKE SET-UP
set lines {}
lappend lines "KIT_PLATFORM := $platform"
lappend lines "KIT_TECH_LEF := $tech_lef"
foreach {flavour tag} $flavours {
    lappend lines "KIT_CELL_LEF_$flavour := [dict get $cell_lef $flavour]"
}
foreach {corner prefix} $corners {
    foreach {flavour tag} $flavours {
        lappend lines "KIT_LIB_${corner}_$flavour := [dict get $liberty $corner $flavour]"
    }
}
foreach macro $macros {
    lappend lines "KIT_MACRO_LEF_$macro := [dict get $macro_lef $macro]"
    lappend lines "KIT_MACRO_LIB_$macro := [dict get $macro_lib $macro]"
}

write_if_changed $out_dir/kit.mk "[join $lines \n]\n"
