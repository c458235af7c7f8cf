# Committed hand-off views

These files are generated; none is edited by hand. All but the spare list
were made by run r24, the first build with the register tree sized to its loads and the ECO's
skew trim (runs/r24_clock_power.rst). Runs r27 and r28, the clean builds
of release 1.3, rebuilt them within sign-off's tolerance (Liberty figures
within 1% or 0.5 ps), since their ECO takes its cells in the order of their
names; r28's views equal r27's byte for byte. A release
built from this commit or a later one must rebuild them within that tolerance
(sign-off's rebuilt check); see runs/release_1_3.rst. `make views` writes the
same files, with the GDS, netlist, SPEF and SDC that are not committed, under
build/views/.

Run r29, the first build of release 1.4, stopped in `make views`, since
scripts/views_sdc.tcl fails on the 222 unclocked register pins of the spare
flops, whose clocks are tied low. So the LEF, the Liberty models and the
stage-balance, fanout and insertion reports are still release 1.3's and do
not describe release 1.4.
The spare list, howrah_pci_spares.rpt, was made from r29's final database by
`make spares-report LAYOUT_ODB=<r29's final database>`, the step that
`make views` copies it from, and its first lines name that database.

| File | Generator |
|---|---|
| howrah_pci.lef | scripts/views.tcl (`make views`), from the final database |
| howrah_pci_slow.lib, howrah_pci_fast.lib | scripts/views.tcl (`make views`), one corner a session, on sign-off's extraction of the final database; the first line names both |
| howrah_pci_stages.rpt | scripts/stage_balance.tcl (`make check-stages`), copied by `make views` |
| howrah_pci_fanout.rpt | scripts/fanout.tcl (`make check-fanout`), copied by `make views` |
| howrah_pci_insertion.rpt | scripts/clock_insertion.tcl (`make views`), one corner a session |
| howrah_pci_spares.rpt | scripts/spares_report.tcl (`make spares-report`), copied by `make views`; run r29 |

Sign-off's rebuilt check compares the LEF and both Liberty models with those
that `make views` rebuilds, on every sign-off run.
