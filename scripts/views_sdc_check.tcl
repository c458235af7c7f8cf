source scripts/views_design.tcl

set mode $::env(MODE)
set views $::env(VIEWS)

# NETLIST AND LIBERTY
set verilog [open $views/howrah_pci.v]
set memories [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $verilog]]]
close $verilog
define_corners slow
read_view_liberty slow $memories
read_verilog $views/howrah_pci.v
link_design howrah_pci

# SHIPPED SDC
# Read alone, without the sign-off helper. Any warning, such as a reference
# pin that the netlist lacks, fails the view.
sta::redirect_string_begin
read_sdc $views/howrah_pci_$mode.sdc
check_setup -verbose
set problems [setup_problems [sta::redirect_string_end]]
if {[llength $problems] > 0} { error "howrah_pci_$mode.sdc on the netlist:\n[join $problems \n]" }

# ENDPOINTS
# The same endpoints and checks as the committed SDC on the routed database.
write_endpoints $views/logs/${mode}_netlist_endpoints.txt
if {[catch {exec diff $views/logs/${mode}_endpoints.txt $views/logs/${mode}_netlist_endpoints.txt} differ]} {
  error "howrah_pci_$mode.sdc does not constrain the database's endpoints:\n[join [lrange [split $differ \n] 0 9] \n]"
}
puts "howrah_pci_$mode.sdc: [exec wc -l < $views/logs/${mode}_endpoints.txt] endpoint checks, as on the database"
