# Committed hand-off views

These files are generated, and none is edited by hand. They were written by
run r32, `make signoff` of commit 4ebee55, the release 1.4 build with
sign-off's record. Run r33, the clean build of the same commit, rebuilt every
one of them byte for byte. Sign-off's rebuilt check failed on r32, since that
commit still carried the Liberty models and spare list of release 1.4's first
candidate (run r30), which these files replace. A release built from
this commit or a later one must rebuild them within sign-off's tolerance
(Liberty figures within 1% or 0.5 ps), which sign-off's rebuilt check holds it
to. `make views` writes the same files, with the GDS, netlist, SPEF and SDC
that are not committed, under build/views/.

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
