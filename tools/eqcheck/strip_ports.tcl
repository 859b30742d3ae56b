lassign $argv in_file out_file top
set ports [lrange $argv 3 end]

set handle [open $in_file]
set text [read $handle]
close $handle

if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> list_range]} {
    error "strip_ports.tcl: no module $top in $in_file"
}
lassign $list_range first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]
set kept [lmap name $names { if {$name in $ports} continue; set name }]
set text [string replace $text $first $last "\n    [join $kept ",\n    "]"]

foreach port $ports {
    set pattern "\\n(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+[string map {[ \\[ ] \\]} $port]\\s*;"
    if {![regsub $pattern $text "\n\\1wire\\2 $port;" text]} {
        error "strip_ports.tcl: no output $port in $top"
    }
}

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
