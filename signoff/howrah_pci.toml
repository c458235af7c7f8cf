include = "signoff/howrah_pci.limits.toml"
design = "design.json"
patience = 4

# The ECO reads this configuration's parasitics of the database before it
# (-D stage=base). Sign-off judges the ECO's result.
[vars]
stage = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/howrah_pci/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/howrah_pci/$stage/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/howrah_pci/$stage/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the four chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.control_request", "u_cdc.control_ack", "u_cdc.status_request", "u_cdc.status_ack"]
reason = "two-phase handshake toggles, each into a sync_bit of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.control_hold", "u_cdc.status_hold"]
reason = "holding registers, stable while their request toggle is in flight and taken on the synchronised toggle"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset pin, sampled as data by the compute reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchroniser during scan, and the tester holds the pin static while it shifts"

[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
reason = "the bus reset rises synchronously to clk_fabric; it enters the fabric reset synchroniser and clears the transfer-valid flag of the bus slave directly"

# HAND-OFF VIEWS
# The abstract and the timing models that make views writes from the final
# database.
[[rebuilt]]
committed = "views/howrah_pci.lef"
built = "build/views/howrah_pci.lef"

[[rebuilt]]
committed = "views/howrah_pci_slow.lib"
built = "build/views/howrah_pci_slow.lib"

[[rebuilt]]
committed = "views/howrah_pci_fast.lib"
built = "build/views/howrah_pci_fast.lib"

[[rebuilt]]
committed = "views/howrah_pci_spares.rpt"
built = "build/views/howrah_pci_spares.rpt"

# POWER
# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1
# straps. The chip grid is taken to run horizontal VDD and VSS straps in pairs
# every 140 um, VDD at y = 37.5 + 140 j um and VSS 70 um above each.
[power]
# FEED POINTS: written by make power-sources (scripts/power_sources.tcl)
sources.VDD = [
  ["TopMetal1", 61.48, 37.50], ["TopMetal1", 137.08, 37.50], ["TopMetal1", 212.68, 37.50], ["TopMetal1", 288.28, 37.50], ["TopMetal1", 363.88, 37.50], ["TopMetal1", 439.48, 37.50], ["TopMetal1", 515.08, 37.50], ["TopMetal1", 590.68, 37.50], ["TopMetal1", 666.28, 37.50],
  ["TopMetal1", 741.88, 37.50], ["TopMetal1", 817.48, 37.50], ["TopMetal1", 893.08, 37.50], ["TopMetal1", 968.68, 37.50], ["TopMetal1", 1044.28, 37.50], ["TopMetal1", 1119.88, 37.50], ["TopMetal1", 1195.48, 37.50], ["TopMetal1", 1271.08, 37.50], ["TopMetal1", 1346.68, 37.50],
  ["TopMetal1", 1422.28, 37.50], ["TopMetal1", 1497.88, 37.50], ["TopMetal1", 1573.48, 37.50], ["TopMetal1", 1649.08, 37.50], ["TopMetal1", 1724.68, 37.50], ["TopMetal1", 1800.28, 37.50], ["TopMetal1", 1875.88, 37.50],
  ["TopMetal1", 61.48, 177.50], ["TopMetal1", 137.08, 177.50], ["TopMetal1", 212.68, 177.50], ["TopMetal1", 288.28, 177.50], ["TopMetal1", 363.88, 177.50], ["TopMetal1", 439.48, 177.50], ["TopMetal1", 515.08, 177.50], ["TopMetal1", 590.68, 177.50], ["TopMetal1", 666.28, 177.50],
  ["TopMetal1", 741.88, 177.50], ["TopMetal1", 817.48, 177.50], ["TopMetal1", 893.08, 177.50], ["TopMetal1", 968.68, 177.50], ["TopMetal1", 1044.28, 177.50], ["TopMetal1", 1119.88, 177.50], ["TopMetal1", 1195.48, 177.50], ["TopMetal1", 1271.08, 177.50], ["TopMetal1", 1346.68, 177.50],
  ["TopMetal1", 1422.28, 177.50], ["TopMetal1", 1497.88, 177.50], ["TopMetal1", 1573.48, 177.50], ["TopMetal1", 1649.08, 177.50], ["TopMetal1", 1724.68, 177.50], ["TopMetal1", 1800.28, 177.50], ["TopMetal1", 1875.88, 177.50],
  ["TopMetal1", 61.48, 317.50], ["TopMetal1", 137.08, 317.50], ["TopMetal1", 212.68, 317.50], ["TopMetal1", 288.28, 317.50], ["TopMetal1", 363.88, 317.50], ["TopMetal1", 439.48, 317.50], ["TopMetal1", 515.08, 317.50], ["TopMetal1", 590.68, 317.50], ["TopMetal1", 666.28, 317.50],
  ["TopMetal1", 741.88, 317.50], ["TopMetal1", 817.48, 317.50], ["TopMetal1", 893.08, 317.50], ["TopMetal1", 968.68, 317.50], ["TopMetal1", 1044.28, 317.50], ["TopMetal1", 1119.88, 317.50], ["TopMetal1", 1195.48, 317.50], ["TopMetal1", 1271.08, 317.50], ["TopMetal1", 1346.68, 317.50],
  ["TopMetal1", 1422.28, 317.50], ["TopMetal1", 1497.88, 317.50], ["TopMetal1", 1573.48, 317.50], ["TopMetal1", 1649.08, 317.50], ["TopMetal1", 1724.68, 317.50], ["TopMetal1", 1800.28, 317.50], ["TopMetal1", 1875.88, 317.50],
  ["TopMetal1", 61.48, 457.50], ["TopMetal1", 137.08, 457.50], ["TopMetal1", 212.68, 457.50], ["TopMetal1", 288.28, 457.50], ["TopMetal1", 363.88, 457.50], ["TopMetal1", 439.48, 457.50], ["TopMetal1", 515.08, 457.50], ["TopMetal1", 590.68, 457.50], ["TopMetal1", 666.28, 457.50],
  ["TopMetal1", 741.88, 457.50], ["TopMetal1", 817.48, 457.50], ["TopMetal1", 893.08, 457.50], ["TopMetal1", 968.68, 457.50], ["TopMetal1", 1044.28, 457.50], ["TopMetal1", 1119.88, 457.50], ["TopMetal1", 1195.48, 457.50], ["TopMetal1", 1271.08, 457.50], ["TopMetal1", 1346.68, 457.50],
  ["TopMetal1", 1422.28, 457.50], ["TopMetal1", 1497.88, 457.50], ["TopMetal1", 1573.48, 457.50], ["TopMetal1", 1649.08, 457.50], ["TopMetal1", 1724.68, 457.50], ["TopMetal1", 1800.28, 457.50], ["TopMetal1", 1875.88, 457.50],
  ["TopMetal1", 61.48, 597.50], ["TopMetal1", 137.08, 597.50], ["TopMetal1", 212.68, 597.50], ["TopMetal1", 288.28, 597.50], ["TopMetal1", 363.88, 597.50], ["TopMetal1", 439.48, 597.50], ["TopMetal1", 515.08, 597.50], ["TopMetal1", 590.68, 597.50], ["TopMetal1", 666.28, 597.50],
  ["TopMetal1", 741.88, 597.50], ["TopMetal1", 817.48, 597.50], ["TopMetal1", 893.08, 597.50], ["TopMetal1", 968.68, 597.50], ["TopMetal1", 1044.28, 597.50], ["TopMetal1", 1119.88, 597.50], ["TopMetal1", 1195.48, 597.50], ["TopMetal1", 1271.08, 597.50], ["TopMetal1", 1346.68, 597.50],
  ["TopMetal1", 1422.28, 597.50], ["TopMetal1", 1497.88, 597.50], ["TopMetal1", 1573.48, 597.50], ["TopMetal1", 1649.08, 597.50], ["TopMetal1", 1724.68, 597.50], ["TopMetal1", 1800.28, 597.50], ["TopMetal1", 1875.88, 597.50],
  ["TopMetal1", 61.48, 737.50], ["TopMetal1", 137.08, 737.50], ["TopMetal1", 212.68, 737.50], ["TopMetal1", 288.28, 737.50], ["TopMetal1", 363.88, 737.50], ["TopMetal1", 439.48, 737.50], ["TopMetal1", 515.08, 737.50], ["TopMetal1", 590.68, 737.50], ["TopMetal1", 666.28, 737.50],
  ["TopMetal1", 741.88, 737.50], ["TopMetal1", 817.48, 737.50], ["TopMetal1", 893.08, 737.50], ["TopMetal1", 968.68, 737.50], ["TopMetal1", 1044.28, 737.50], ["TopMetal1", 1119.88, 737.50], ["TopMetal1", 1195.48, 737.50], ["TopMetal1", 1271.08, 737.50], ["TopMetal1", 1346.68, 737.50],
  ["TopMetal1", 1422.28, 737.50], ["TopMetal1", 1497.88, 737.50], ["TopMetal1", 1573.48, 737.50], ["TopMetal1", 1649.08, 737.50], ["TopMetal1", 1724.68, 737.50], ["TopMetal1", 1800.28, 737.50], ["TopMetal1", 1875.88, 737.50],
  ["TopMetal1", 61.48, 877.50], ["TopMetal1", 137.08, 877.50], ["TopMetal1", 212.68, 877.50], ["TopMetal1", 288.28, 877.50], ["TopMetal1", 363.88, 877.50], ["TopMetal1", 439.48, 877.50], ["TopMetal1", 515.08, 877.50], ["TopMetal1", 590.68, 877.50], ["TopMetal1", 666.28, 877.50],
  ["TopMetal1", 741.88, 877.50], ["TopMetal1", 817.48, 877.50], ["TopMetal1", 893.08, 877.50], ["TopMetal1", 968.68, 877.50], ["TopMetal1", 1044.28, 877.50], ["TopMetal1", 1119.88, 877.50], ["TopMetal1", 1195.48, 877.50], ["TopMetal1", 1271.08, 877.50], ["TopMetal1", 1346.68, 877.50],
  ["TopMetal1", 1422.28, 877.50], ["TopMetal1", 1497.88, 877.50], ["TopMetal1", 1573.48, 877.50], ["TopMetal1", 1649.08, 877.50], ["TopMetal1", 1724.68, 877.50], ["TopMetal1", 1800.28, 877.50], ["TopMetal1", 1875.88, 877.50]
]
sources.VSS = [
  ["TopMetal1", 23.68, 107.50], ["TopMetal1", 99.28, 107.50], ["TopMetal1", 174.88, 107.50], ["TopMetal1", 250.48, 107.50], ["TopMetal1", 326.08, 107.50], ["TopMetal1", 401.68, 107.50], ["TopMetal1", 477.28, 107.50], ["TopMetal1", 552.88, 107.50], ["TopMetal1", 628.48, 107.50],
  ["TopMetal1", 704.08, 107.50], ["TopMetal1", 779.68, 107.50], ["TopMetal1", 855.28, 107.50], ["TopMetal1", 930.88, 107.50], ["TopMetal1", 1006.48, 107.50], ["TopMetal1", 1082.08, 107.50], ["TopMetal1", 1157.68, 107.50], ["TopMetal1", 1233.28, 107.50], ["TopMetal1", 1308.88, 107.50],
  ["TopMetal1", 1384.48, 107.50], ["TopMetal1", 1460.08, 107.50], ["TopMetal1", 1535.68, 107.50], ["TopMetal1", 1611.28, 107.50], ["TopMetal1", 1686.88, 107.50], ["TopMetal1", 1762.48, 107.50], ["TopMetal1", 1838.08, 107.50], ["TopMetal1", 1913.68, 107.50],
  ["TopMetal1", 23.68, 247.50], ["TopMetal1", 99.28, 247.50], ["TopMetal1", 174.88, 247.50], ["TopMetal1", 250.48, 247.50], ["TopMetal1", 326.08, 247.50], ["TopMetal1", 401.68, 247.50], ["TopMetal1", 477.28, 247.50], ["TopMetal1", 552.88, 247.50], ["TopMetal1", 628.48, 247.50],
  ["TopMetal1", 704.08, 247.50], ["TopMetal1", 779.68, 247.50], ["TopMetal1", 855.28, 247.50], ["TopMetal1", 930.88, 247.50], ["TopMetal1", 1006.48, 247.50], ["TopMetal1", 1082.08, 247.50], ["TopMetal1", 1157.68, 247.50], ["TopMetal1", 1233.28, 247.50], ["TopMetal1", 1308.88, 247.50],
  ["TopMetal1", 1384.48, 247.50], ["TopMetal1", 1460.08, 247.50], ["TopMetal1", 1535.68, 247.50], ["TopMetal1", 1611.28, 247.50], ["TopMetal1", 1686.88, 247.50], ["TopMetal1", 1762.48, 247.50], ["TopMetal1", 1838.08, 247.50], ["TopMetal1", 1913.68, 247.50],
  ["TopMetal1", 23.68, 387.50], ["TopMetal1", 99.28, 387.50], ["TopMetal1", 174.88, 387.50], ["TopMetal1", 250.48, 387.50], ["TopMetal1", 326.08, 387.50], ["TopMetal1", 401.68, 387.50], ["TopMetal1", 477.28, 387.50], ["TopMetal1", 552.88, 387.50], ["TopMetal1", 628.48, 387.50],
  ["TopMetal1", 704.08, 387.50], ["TopMetal1", 779.68, 387.50], ["TopMetal1", 855.28, 387.50], ["TopMetal1", 930.88, 387.50], ["TopMetal1", 1006.48, 387.50], ["TopMetal1", 1082.08, 387.50], ["TopMetal1", 1157.68, 387.50], ["TopMetal1", 1233.28, 387.50], ["TopMetal1", 1308.88, 387.50],
  ["TopMetal1", 1384.48, 387.50], ["TopMetal1", 1460.08, 387.50], ["TopMetal1", 1535.68, 387.50], ["TopMetal1", 1611.28, 387.50], ["TopMetal1", 1686.88, 387.50], ["TopMetal1", 1762.48, 387.50], ["TopMetal1", 1838.08, 387.50], ["TopMetal1", 1913.68, 387.50],
  ["TopMetal1", 23.68, 527.50], ["TopMetal1", 99.28, 527.50], ["TopMetal1", 174.88, 527.50], ["TopMetal1", 250.48, 527.50], ["TopMetal1", 326.08, 527.50], ["TopMetal1", 401.68, 527.50], ["TopMetal1", 477.28, 527.50], ["TopMetal1", 552.88, 527.50], ["TopMetal1", 628.48, 527.50],
  ["TopMetal1", 704.08, 527.50], ["TopMetal1", 779.68, 527.50], ["TopMetal1", 855.28, 527.50], ["TopMetal1", 930.88, 527.50], ["TopMetal1", 1006.48, 527.50], ["TopMetal1", 1082.08, 527.50], ["TopMetal1", 1157.68, 527.50], ["TopMetal1", 1233.28, 527.50], ["TopMetal1", 1308.88, 527.50],
  ["TopMetal1", 1384.48, 527.50], ["TopMetal1", 1460.08, 527.50], ["TopMetal1", 1535.68, 527.50], ["TopMetal1", 1611.28, 527.50], ["TopMetal1", 1686.88, 527.50], ["TopMetal1", 1762.48, 527.50], ["TopMetal1", 1838.08, 527.50], ["TopMetal1", 1913.68, 527.50],
  ["TopMetal1", 23.68, 667.50], ["TopMetal1", 99.28, 667.50], ["TopMetal1", 174.88, 667.50], ["TopMetal1", 250.48, 667.50], ["TopMetal1", 326.08, 667.50], ["TopMetal1", 401.68, 667.50], ["TopMetal1", 477.28, 667.50], ["TopMetal1", 552.88, 667.50], ["TopMetal1", 628.48, 667.50],
  ["TopMetal1", 704.08, 667.50], ["TopMetal1", 779.68, 667.50], ["TopMetal1", 855.28, 667.50], ["TopMetal1", 930.88, 667.50], ["TopMetal1", 1006.48, 667.50], ["TopMetal1", 1082.08, 667.50], ["TopMetal1", 1157.68, 667.50], ["TopMetal1", 1233.28, 667.50], ["TopMetal1", 1308.88, 667.50],
  ["TopMetal1", 1384.48, 667.50], ["TopMetal1", 1460.08, 667.50], ["TopMetal1", 1535.68, 667.50], ["TopMetal1", 1611.28, 667.50], ["TopMetal1", 1686.88, 667.50], ["TopMetal1", 1762.48, 667.50], ["TopMetal1", 1838.08, 667.50], ["TopMetal1", 1913.68, 667.50],
  ["TopMetal1", 23.68, 807.50], ["TopMetal1", 99.28, 807.50], ["TopMetal1", 174.88, 807.50], ["TopMetal1", 250.48, 807.50], ["TopMetal1", 326.08, 807.50], ["TopMetal1", 401.68, 807.50], ["TopMetal1", 477.28, 807.50], ["TopMetal1", 552.88, 807.50], ["TopMetal1", 628.48, 807.50],
  ["TopMetal1", 704.08, 807.50], ["TopMetal1", 779.68, 807.50], ["TopMetal1", 855.28, 807.50], ["TopMetal1", 930.88, 807.50], ["TopMetal1", 1006.48, 807.50], ["TopMetal1", 1082.08, 807.50], ["TopMetal1", 1157.68, 807.50], ["TopMetal1", 1233.28, 807.50], ["TopMetal1", 1308.88, 807.50],
  ["TopMetal1", 1384.48, 807.50], ["TopMetal1", 1460.08, 807.50], ["TopMetal1", 1535.68, 807.50], ["TopMetal1", 1611.28, 807.50], ["TopMetal1", 1686.88, 807.50], ["TopMetal1", 1762.48, 807.50], ["TopMetal1", 1838.08, 807.50], ["TopMetal1", 1913.68, 807.50],
  ["TopMetal1", 23.68, 947.50], ["TopMetal1", 99.28, 947.50], ["TopMetal1", 174.88, 947.50], ["TopMetal1", 250.48, 947.50], ["TopMetal1", 326.08, 947.50], ["TopMetal1", 401.68, 947.50], ["TopMetal1", 477.28, 947.50], ["TopMetal1", 552.88, 947.50], ["TopMetal1", 628.48, 947.50],
  ["TopMetal1", 704.08, 947.50], ["TopMetal1", 779.68, 947.50], ["TopMetal1", 855.28, 947.50], ["TopMetal1", 930.88, 947.50], ["TopMetal1", 1006.48, 947.50], ["TopMetal1", 1082.08, 947.50], ["TopMetal1", 1157.68, 947.50], ["TopMetal1", 1233.28, 947.50], ["TopMetal1", 1308.88, 947.50],
  ["TopMetal1", 1384.48, 947.50], ["TopMetal1", 1460.08, 947.50], ["TopMetal1", 1535.68, 947.50], ["TopMetal1", 1611.28, 947.50], ["TopMetal1", 1686.88, 947.50], ["TopMetal1", 1762.48, 947.50], ["TopMetal1", 1838.08, 947.50], ["TopMetal1", 1913.68, 947.50]
]
# END OF FEED POINTS

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data bits outside every register field, and htrans[0], since SEQ and NONSEQ are served alike"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "read data bits that are 0 in every register, the ID value included"

# FAULTS
# Each of the project's own checks is shown a defect that it must catch. The
# copies lack sign-off's run folders, so the checks that time the final
# database extract its parasitics in the copy, after a fault in the database
# and before a fault in the parasitics.
[[fault]]
patch = "tests/faults/slow_compute_clock.patch"
command = "make final-parasitics check-stages"
says = "FAIL  output cycle 8"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb"]
release = true

[[fault]]
name = "renamed_rotation"
build = "ODB=build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb openroad -no_init -exit tests/faults/renamed_rotation.tcl"
command = "make final-parasitics check-stages"
says = "FAIL  sample rotation: no register matches"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb"]
release = true

[[fault]]
name = "merged_direction_copies"
build = "ODB=build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb openroad -no_init -exit tests/faults/merged_direction_copies.tcl"
command = "make check-fanout"
says = "FAIL  dir:"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb"]

[[fault]]
patch = "tests/faults/late_lane_sums.patch"
command = "make check-latency"
says = "FAIL  sample path"

[[fault]]
name = "tied_scan_enable"
build = "ODB=build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb openroad -no_init -exit tests/faults/tied_scan_enable.tcl"
command = "make check-scan-shift"
says = "bits wrong at scan_out"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb"]

[[fault]]
patch = "tests/faults/irq_without_reset.patch"
command = "make check-four-state"
says = "FAIL  irq unknown"

[[fault]]
name = "resistive_clock_via"
build = "make final-parasitics && python3 tests/faults/resistive_clock_via.py build/signoff/final/parasitics/slow_1p08V_125C.spef"
command = "[ -f build/signoff/final/parasitics/slow_1p08V_125C.spef ] || make final-parasitics; make check-clock-skew"
says = "FAIL  slow clk_core"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb"]
release = true

[[fault]]
name = "mirrored_sram"
build = "ODB=build/flow/results/ihp-sg13g2/howrah_pci/base/3_3_place_gp.odb openroad -no_init -exit tests/faults/mirrored_sram.tcl"
command = "make check-floorplan"
says = "FAIL  g_bank[2].u_sample_bank.u_macro on the north edge"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/base/2_floorplan.odb", "build/flow/results/ihp-sg13g2/howrah_pci/base/3_3_place_gp.odb"]

[[fault]]
patch = "tests/faults/pixel_outputs_unconstrained.patch"
command = "make check-constraints"
says = "FAIL func.sdc: Warning: There are 34 unconstrained endpoints"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/base/3_3_place_gp.odb"]

[[fault]]
patch = "tests/faults/cdc_hold_load.patch"
command = "make check-cdc-hold"
says = "control holding register changed"

# Moving the buffer opens its routed net, so sign-off's own parasitics check
# fails in the copy after writing the extraction. The command runs under
# bash -e, so that failure is let through, and the port check then runs on the
# extraction.
[[fault]]
name = "moved_port_buffer"
build = "ODB=build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb openroad -no_init -exit tests/faults/moved_port_buffer.tcl"
command = "make final-parasitics || echo 'extraction of the open net judged'; make check-port-boundary"
says = "FAIL  s_axis_tdata[13]: pin to buffer"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb"]
release = true

# The decap report fails on a database without decap cells.
[[fault]]
name = "stripped_decap"
build = "ODB=build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb openroad -no_init -exit tests/faults/stripped_decap.tcl"
command = "make decap-report"
says = "decap_report: no sg13g2_decap_* cells"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb"]

# The decap capacitance script measures a copy of the kit's cell netlist in
# which sg13g2_decap_8 has lost its transistors; the copy stays under build/.
# The command reads that copy where the fault wrote it, and the kit's netlist
# in the clean copy of the project.
[[fault]]
name = "open_decap_cell"
build = "bash tests/faults/open_decap_cell.sh build/decap_fault/sg13g2_stdcell.spice"
command = "if [ -f build/decap_fault/sg13g2_stdcell.spice ]; then export CELL_NETLIST=build/decap_fault/sg13g2_stdcell.spice; fi; make decap-capacitance DECAP_DIR=build/decap_fault/measured"
says = "no capacitance for sg13g2_decap_8"

# The diodes in front of the SRAM inputs are deleted from the final GDS, which
# the strict antenna check reads (about seven minutes on three threads).
[[fault]]
name = "stripped_sram_diodes"
build = "ODB=build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb PLACES=build/sram_input_diodes.txt openroad -no_init -exit tests/faults/stripped_sram_diodes.tcl && python3 tests/faults/strip_gds_cells.py build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.gds build/sram_input_diodes.txt"
command = "make check-antenna-strict"
says = "FAIL  gate polygon:"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb", "build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.gds"]
release = true

# The activity of the clock gates is removed from the power breakdown's copy
# of sign-off's workload activity.
[[fault]]
name = "truncated_activity"
build = "ODB=build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb ACTIVITY=build/power/signoff/activity.tcl OUT=build/power/activity_without_gates.tcl openroad -no_init -exit tests/faults/truncated_activity.tcl && mv build/power/activity_without_gates.tcl build/power/signoff/activity.tcl"
command = "make power-breakdown"
says = "pins have no activity from"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb", "build/power/signoff/activity.tcl", "build/power/signoff/typ_1p20V_25C.spef", "build/power/signoff/instances.tsv", "build/power/signoff/report.json"]
release = true

# One spare NAND is upsized in a copy of the final database, as if repair had
# taken it for a logic cell.
[[fault]]
name = "resized_spare"
build = "ODB=build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb openroad -no_init -exit tests/faults/resized_spare.tcl"
command = "make spares-report"
says = "FAIL  1 spare cells resized"
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb"]

# One register leaf of clk_core is driven by sg13g2_buf_1 in a copy of the
# final database, timed with sign-off's extraction of the clean database,
# which the build writes first: the smaller cell's pins leave the leaf's
# routed wires open, so the faulted database can't be extracted.
[[fault]]
name = "weak_clock_leaf"
build = "make final-parasitics && ODB=build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb openroad -no_init -exit tests/faults/weak_clock_leaf.tcl"
command = "[ -f build/signoff/final/parasitics/typ_1p20V_25C.spef ] || make final-parasitics; make clock-nets"
says = "(sg13g2_buf_1, "
needs = ["build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb", "build/signoff/final/parasitics/slow_1p08V_125C.spef", "build/signoff/final/parasitics/typ_1p20V_25C.spef"]
