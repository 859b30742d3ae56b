lassign $argv kit_tcl corner
source $kit_tcl
set files {}
foreach flavour [lrange $argv 2 end] {
    lappend files {*}$kit(lib,$corner,$flavour)
}
foreach macro $kit(macros) {
    lappend files $kit(macro_lib,$macro)
}
puts [join $files " "]
