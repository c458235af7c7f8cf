# Usage: ODB=... IMAGE=... openroad -no_init -exit scripts/layout_picture.tcl
read_db $::env(ODB)

set view [file normalize [file join [file dirname [info script]] layout_view.tcl]]
gui::show "source $view" false
