# Committed hand-off views

These files are generated, and none is edited by hand. They were written by
run r35, the ECO of commit ec89c0b on the base database of run r34 (commit
a0f72b7, whose RTL and flow up to the ECO are those of ec89c0b), followed by
`make final-parasitics` and `make views`. They replace the views of release
1.4, which runs r32 and r33 wrote from commit 4ebee55. Run r36, the clean
build of ec89c0b, rebuilt them byte for byte. A build of this
commit or a later one must rebuild them within sign-off's tolerance (Liberty
figures within 1% or 0.5 ps), which sign-off's rebuilt check holds it to.
`make views` writes the same files, with the GDS, netlist, SPEF and SDC that
are not committed, under build/views/.

| File | Generator |
|---|---|
| howrah_pci.lef | scripts/views.tcl (`make views`), from the final database |
| howrah_pci_slow.lib, howrah_pci_fast.lib | scripts/views.tcl (`make views`), one corner a session, on sign-off's extraction of the final database; the first line names both |
| howrah_pci_stages.rpt | scripts/stage_balance.tcl (`make check-stages`), copied by `make views` |
| howrah_pci_fanout.rpt | scripts/fanout.tcl (`make check-fanout`), copied by `make views` |
| howrah_pci_insertion.rpt | scripts/clock_insertion.tcl (`make views`), one corner a session |
| howrah_pci_spares.rpt | scripts/spares_report.tcl (`make spares-report`), copied by `make views` |

Sign-off's rebuilt check compares the LEF and both Liberty models with those
that `make views` rebuilds, on every sign-off run.
