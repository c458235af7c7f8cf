include = "signoff/howrah_pci.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/howrah_pci/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/howrah_pci/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/howrah_pci/base/6_final.gds"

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

# POWER
# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1
# straps. The chip grid is taken to run horizontal VDD and VSS straps in pairs
# every 150 um, VDD at y = 37.5 + 150 j um and VSS 75 um above each.
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 37.5], ["TopMetal1", 137.08, 37.5], ["TopMetal1", 212.68, 37.5], ["TopMetal1", 288.28, 37.5], ["TopMetal1", 363.88, 37.5], ["TopMetal1", 439.48, 37.5], ["TopMetal1", 515.08, 37.5], ["TopMetal1", 590.68, 37.5], ["TopMetal1", 666.28, 37.5],
  ["TopMetal1", 741.88, 37.5], ["TopMetal1", 817.48, 37.5], ["TopMetal1", 893.08, 37.5], ["TopMetal1", 968.68, 37.5], ["TopMetal1", 1044.28, 37.5], ["TopMetal1", 1119.88, 37.5], ["TopMetal1", 1195.48, 37.5], ["TopMetal1", 1271.08, 37.5], ["TopMetal1", 1346.68, 37.5],
  ["TopMetal1", 1422.28, 37.5], ["TopMetal1", 1497.88, 37.5], ["TopMetal1", 1573.48, 37.5], ["TopMetal1", 1649.08, 37.5], ["TopMetal1", 1724.68, 37.5], ["TopMetal1", 1800.28, 37.5], ["TopMetal1", 1875.88, 37.5], ["TopMetal1", 1951.48, 37.5], ["TopMetal1", 2027.08, 37.5],
  ["TopMetal1", 61.48, 187.5], ["TopMetal1", 137.08, 187.5], ["TopMetal1", 212.68, 187.5], ["TopMetal1", 288.28, 187.5], ["TopMetal1", 363.88, 187.5], ["TopMetal1", 439.48, 187.5], ["TopMetal1", 515.08, 187.5], ["TopMetal1", 590.68, 187.5], ["TopMetal1", 666.28, 187.5],
  ["TopMetal1", 741.88, 187.5], ["TopMetal1", 817.48, 187.5], ["TopMetal1", 893.08, 187.5], ["TopMetal1", 968.68, 187.5], ["TopMetal1", 1044.28, 187.5], ["TopMetal1", 1119.88, 187.5], ["TopMetal1", 1195.48, 187.5], ["TopMetal1", 1271.08, 187.5], ["TopMetal1", 1346.68, 187.5],
  ["TopMetal1", 1422.28, 187.5], ["TopMetal1", 1497.88, 187.5], ["TopMetal1", 1573.48, 187.5], ["TopMetal1", 1649.08, 187.5], ["TopMetal1", 1724.68, 187.5], ["TopMetal1", 1800.28, 187.5], ["TopMetal1", 1875.88, 187.5], ["TopMetal1", 1951.48, 187.5], ["TopMetal1", 2027.08, 187.5],
  ["TopMetal1", 61.48, 337.5], ["TopMetal1", 137.08, 337.5], ["TopMetal1", 212.68, 337.5], ["TopMetal1", 288.28, 337.5], ["TopMetal1", 363.88, 337.5], ["TopMetal1", 439.48, 337.5], ["TopMetal1", 515.08, 337.5], ["TopMetal1", 590.68, 337.5], ["TopMetal1", 666.28, 337.5],
  ["TopMetal1", 741.88, 337.5], ["TopMetal1", 817.48, 337.5], ["TopMetal1", 893.08, 337.5], ["TopMetal1", 968.68, 337.5], ["TopMetal1", 1044.28, 337.5], ["TopMetal1", 1119.88, 337.5], ["TopMetal1", 1195.48, 337.5], ["TopMetal1", 1271.08, 337.5], ["TopMetal1", 1346.68, 337.5],
  ["TopMetal1", 1422.28, 337.5], ["TopMetal1", 1497.88, 337.5], ["TopMetal1", 1573.48, 337.5], ["TopMetal1", 1649.08, 337.5], ["TopMetal1", 1724.68, 337.5], ["TopMetal1", 1800.28, 337.5], ["TopMetal1", 1875.88, 337.5], ["TopMetal1", 1951.48, 337.5], ["TopMetal1", 2027.08, 337.5],
  ["TopMetal1", 61.48, 487.5], ["TopMetal1", 137.08, 487.5], ["TopMetal1", 212.68, 487.5], ["TopMetal1", 288.28, 487.5], ["TopMetal1", 363.88, 487.5], ["TopMetal1", 439.48, 487.5], ["TopMetal1", 515.08, 487.5], ["TopMetal1", 590.68, 487.5], ["TopMetal1", 666.28, 487.5],
  ["TopMetal1", 741.88, 487.5], ["TopMetal1", 817.48, 487.5], ["TopMetal1", 893.08, 487.5], ["TopMetal1", 968.68, 487.5], ["TopMetal1", 1044.28, 487.5], ["TopMetal1", 1119.88, 487.5], ["TopMetal1", 1195.48, 487.5], ["TopMetal1", 1271.08, 487.5], ["TopMetal1", 1346.68, 487.5],
  ["TopMetal1", 1422.28, 487.5], ["TopMetal1", 1497.88, 487.5], ["TopMetal1", 1573.48, 487.5], ["TopMetal1", 1649.08, 487.5], ["TopMetal1", 1724.68, 487.5], ["TopMetal1", 1800.28, 487.5], ["TopMetal1", 1875.88, 487.5], ["TopMetal1", 1951.48, 487.5], ["TopMetal1", 2027.08, 487.5],
  ["TopMetal1", 61.48, 637.5], ["TopMetal1", 137.08, 637.5], ["TopMetal1", 212.68, 637.5], ["TopMetal1", 288.28, 637.5], ["TopMetal1", 363.88, 637.5], ["TopMetal1", 439.48, 637.5], ["TopMetal1", 515.08, 637.5], ["TopMetal1", 590.68, 637.5], ["TopMetal1", 666.28, 637.5],
  ["TopMetal1", 741.88, 637.5], ["TopMetal1", 817.48, 637.5], ["TopMetal1", 893.08, 637.5], ["TopMetal1", 968.68, 637.5], ["TopMetal1", 1044.28, 637.5], ["TopMetal1", 1119.88, 637.5], ["TopMetal1", 1195.48, 637.5], ["TopMetal1", 1271.08, 637.5], ["TopMetal1", 1346.68, 637.5],
  ["TopMetal1", 1422.28, 637.5], ["TopMetal1", 1497.88, 637.5], ["TopMetal1", 1573.48, 637.5], ["TopMetal1", 1649.08, 637.5], ["TopMetal1", 1724.68, 637.5], ["TopMetal1", 1800.28, 637.5], ["TopMetal1", 1875.88, 637.5], ["TopMetal1", 1951.48, 637.5], ["TopMetal1", 2027.08, 637.5],
  ["TopMetal1", 61.48, 787.5], ["TopMetal1", 137.08, 787.5], ["TopMetal1", 212.68, 787.5], ["TopMetal1", 288.28, 787.5], ["TopMetal1", 363.88, 787.5], ["TopMetal1", 439.48, 787.5], ["TopMetal1", 515.08, 787.5], ["TopMetal1", 590.68, 787.5], ["TopMetal1", 666.28, 787.5],
  ["TopMetal1", 741.88, 787.5], ["TopMetal1", 817.48, 787.5], ["TopMetal1", 893.08, 787.5], ["TopMetal1", 968.68, 787.5], ["TopMetal1", 1044.28, 787.5], ["TopMetal1", 1119.88, 787.5], ["TopMetal1", 1195.48, 787.5], ["TopMetal1", 1271.08, 787.5], ["TopMetal1", 1346.68, 787.5],
  ["TopMetal1", 1422.28, 787.5], ["TopMetal1", 1497.88, 787.5], ["TopMetal1", 1573.48, 787.5], ["TopMetal1", 1649.08, 787.5], ["TopMetal1", 1724.68, 787.5], ["TopMetal1", 1800.28, 787.5], ["TopMetal1", 1875.88, 787.5], ["TopMetal1", 1951.48, 787.5], ["TopMetal1", 2027.08, 787.5],
  ["TopMetal1", 61.48, 937.5], ["TopMetal1", 137.08, 937.5], ["TopMetal1", 212.68, 937.5], ["TopMetal1", 288.28, 937.5], ["TopMetal1", 363.88, 937.5], ["TopMetal1", 439.48, 937.5], ["TopMetal1", 515.08, 937.5], ["TopMetal1", 590.68, 937.5], ["TopMetal1", 666.28, 937.5],
  ["TopMetal1", 741.88, 937.5], ["TopMetal1", 817.48, 937.5], ["TopMetal1", 893.08, 937.5], ["TopMetal1", 968.68, 937.5], ["TopMetal1", 1044.28, 937.5], ["TopMetal1", 1119.88, 937.5], ["TopMetal1", 1195.48, 937.5], ["TopMetal1", 1271.08, 937.5], ["TopMetal1", 1346.68, 937.5],
  ["TopMetal1", 1422.28, 937.5], ["TopMetal1", 1497.88, 937.5], ["TopMetal1", 1573.48, 937.5], ["TopMetal1", 1649.08, 937.5], ["TopMetal1", 1724.68, 937.5], ["TopMetal1", 1800.28, 937.5], ["TopMetal1", 1875.88, 937.5], ["TopMetal1", 1951.48, 937.5], ["TopMetal1", 2027.08, 937.5]
]
sources.VSS = [
  ["TopMetal1", 23.68, 112.5], ["TopMetal1", 99.28, 112.5], ["TopMetal1", 174.88, 112.5], ["TopMetal1", 250.48, 112.5], ["TopMetal1", 326.08, 112.5], ["TopMetal1", 401.68, 112.5], ["TopMetal1", 477.28, 112.5], ["TopMetal1", 552.88, 112.5], ["TopMetal1", 628.48, 112.5],
  ["TopMetal1", 704.08, 112.5], ["TopMetal1", 779.68, 112.5], ["TopMetal1", 855.28, 112.5], ["TopMetal1", 930.88, 112.5], ["TopMetal1", 1006.48, 112.5], ["TopMetal1", 1082.08, 112.5], ["TopMetal1", 1157.68, 112.5], ["TopMetal1", 1233.28, 112.5], ["TopMetal1", 1308.88, 112.5],
  ["TopMetal1", 1384.48, 112.5], ["TopMetal1", 1460.08, 112.5], ["TopMetal1", 1535.68, 112.5], ["TopMetal1", 1611.28, 112.5], ["TopMetal1", 1686.88, 112.5], ["TopMetal1", 1762.48, 112.5], ["TopMetal1", 1838.08, 112.5], ["TopMetal1", 1913.68, 112.5], ["TopMetal1", 1989.28, 112.5],
  ["TopMetal1", 23.68, 262.5], ["TopMetal1", 99.28, 262.5], ["TopMetal1", 174.88, 262.5], ["TopMetal1", 250.48, 262.5], ["TopMetal1", 326.08, 262.5], ["TopMetal1", 401.68, 262.5], ["TopMetal1", 477.28, 262.5], ["TopMetal1", 552.88, 262.5], ["TopMetal1", 628.48, 262.5],
  ["TopMetal1", 704.08, 262.5], ["TopMetal1", 779.68, 262.5], ["TopMetal1", 855.28, 262.5], ["TopMetal1", 930.88, 262.5], ["TopMetal1", 1006.48, 262.5], ["TopMetal1", 1082.08, 262.5], ["TopMetal1", 1157.68, 262.5], ["TopMetal1", 1233.28, 262.5], ["TopMetal1", 1308.88, 262.5],
  ["TopMetal1", 1384.48, 262.5], ["TopMetal1", 1460.08, 262.5], ["TopMetal1", 1535.68, 262.5], ["TopMetal1", 1611.28, 262.5], ["TopMetal1", 1686.88, 262.5], ["TopMetal1", 1762.48, 262.5], ["TopMetal1", 1838.08, 262.5], ["TopMetal1", 1913.68, 262.5], ["TopMetal1", 1989.28, 262.5],
  ["TopMetal1", 23.68, 412.5], ["TopMetal1", 99.28, 412.5], ["TopMetal1", 174.88, 412.5], ["TopMetal1", 250.48, 412.5], ["TopMetal1", 326.08, 412.5], ["TopMetal1", 401.68, 412.5], ["TopMetal1", 477.28, 412.5], ["TopMetal1", 552.88, 412.5], ["TopMetal1", 628.48, 412.5],
  ["TopMetal1", 704.08, 412.5], ["TopMetal1", 779.68, 412.5], ["TopMetal1", 855.28, 412.5], ["TopMetal1", 930.88, 412.5], ["TopMetal1", 1006.48, 412.5], ["TopMetal1", 1082.08, 412.5], ["TopMetal1", 1157.68, 412.5], ["TopMetal1", 1233.28, 412.5], ["TopMetal1", 1308.88, 412.5],
  ["TopMetal1", 1384.48, 412.5], ["TopMetal1", 1460.08, 412.5], ["TopMetal1", 1535.68, 412.5], ["TopMetal1", 1611.28, 412.5], ["TopMetal1", 1686.88, 412.5], ["TopMetal1", 1762.48, 412.5], ["TopMetal1", 1838.08, 412.5], ["TopMetal1", 1913.68, 412.5], ["TopMetal1", 1989.28, 412.5],
  ["TopMetal1", 23.68, 562.5], ["TopMetal1", 99.28, 562.5], ["TopMetal1", 174.88, 562.5], ["TopMetal1", 250.48, 562.5], ["TopMetal1", 326.08, 562.5], ["TopMetal1", 401.68, 562.5], ["TopMetal1", 477.28, 562.5], ["TopMetal1", 552.88, 562.5], ["TopMetal1", 628.48, 562.5],
  ["TopMetal1", 704.08, 562.5], ["TopMetal1", 779.68, 562.5], ["TopMetal1", 855.28, 562.5], ["TopMetal1", 930.88, 562.5], ["TopMetal1", 1006.48, 562.5], ["TopMetal1", 1082.08, 562.5], ["TopMetal1", 1157.68, 562.5], ["TopMetal1", 1233.28, 562.5], ["TopMetal1", 1308.88, 562.5],
  ["TopMetal1", 1384.48, 562.5], ["TopMetal1", 1460.08, 562.5], ["TopMetal1", 1535.68, 562.5], ["TopMetal1", 1611.28, 562.5], ["TopMetal1", 1686.88, 562.5], ["TopMetal1", 1762.48, 562.5], ["TopMetal1", 1838.08, 562.5], ["TopMetal1", 1913.68, 562.5], ["TopMetal1", 1989.28, 562.5],
  ["TopMetal1", 23.68, 712.5], ["TopMetal1", 99.28, 712.5], ["TopMetal1", 174.88, 712.5], ["TopMetal1", 250.48, 712.5], ["TopMetal1", 326.08, 712.5], ["TopMetal1", 401.68, 712.5], ["TopMetal1", 477.28, 712.5], ["TopMetal1", 552.88, 712.5], ["TopMetal1", 628.48, 712.5],
  ["TopMetal1", 704.08, 712.5], ["TopMetal1", 779.68, 712.5], ["TopMetal1", 855.28, 712.5], ["TopMetal1", 930.88, 712.5], ["TopMetal1", 1006.48, 712.5], ["TopMetal1", 1082.08, 712.5], ["TopMetal1", 1157.68, 712.5], ["TopMetal1", 1233.28, 712.5], ["TopMetal1", 1308.88, 712.5],
  ["TopMetal1", 1384.48, 712.5], ["TopMetal1", 1460.08, 712.5], ["TopMetal1", 1535.68, 712.5], ["TopMetal1", 1611.28, 712.5], ["TopMetal1", 1686.88, 712.5], ["TopMetal1", 1762.48, 712.5], ["TopMetal1", 1838.08, 712.5], ["TopMetal1", 1913.68, 712.5], ["TopMetal1", 1989.28, 712.5],
  ["TopMetal1", 23.68, 862.5], ["TopMetal1", 99.28, 862.5], ["TopMetal1", 174.88, 862.5], ["TopMetal1", 250.48, 862.5], ["TopMetal1", 326.08, 862.5], ["TopMetal1", 401.68, 862.5], ["TopMetal1", 477.28, 862.5], ["TopMetal1", 552.88, 862.5], ["TopMetal1", 628.48, 862.5],
  ["TopMetal1", 704.08, 862.5], ["TopMetal1", 779.68, 862.5], ["TopMetal1", 855.28, 862.5], ["TopMetal1", 930.88, 862.5], ["TopMetal1", 1006.48, 862.5], ["TopMetal1", 1082.08, 862.5], ["TopMetal1", 1157.68, 862.5], ["TopMetal1", 1233.28, 862.5], ["TopMetal1", 1308.88, 862.5],
  ["TopMetal1", 1384.48, 862.5], ["TopMetal1", 1460.08, 862.5], ["TopMetal1", 1535.68, 862.5], ["TopMetal1", 1611.28, 862.5], ["TopMetal1", 1686.88, 862.5], ["TopMetal1", 1762.48, 862.5], ["TopMetal1", 1838.08, 862.5], ["TopMetal1", 1913.68, 862.5], ["TopMetal1", 1989.28, 862.5],
  ["TopMetal1", 23.68, 1012.5], ["TopMetal1", 99.28, 1012.5], ["TopMetal1", 174.88, 1012.5], ["TopMetal1", 250.48, 1012.5], ["TopMetal1", 326.08, 1012.5], ["TopMetal1", 401.68, 1012.5], ["TopMetal1", 477.28, 1012.5], ["TopMetal1", 552.88, 1012.5], ["TopMetal1", 628.48, 1012.5],
  ["TopMetal1", 704.08, 1012.5], ["TopMetal1", 779.68, 1012.5], ["TopMetal1", 855.28, 1012.5], ["TopMetal1", 930.88, 1012.5], ["TopMetal1", 1006.48, 1012.5], ["TopMetal1", 1082.08, 1012.5], ["TopMetal1", 1157.68, 1012.5], ["TopMetal1", 1233.28, 1012.5], ["TopMetal1", 1308.88, 1012.5],
  ["TopMetal1", 1384.48, 1012.5], ["TopMetal1", 1460.08, 1012.5], ["TopMetal1", 1535.68, 1012.5], ["TopMetal1", 1611.28, 1012.5], ["TopMetal1", 1686.88, 1012.5], ["TopMetal1", 1762.48, 1012.5], ["TopMetal1", 1838.08, 1012.5], ["TopMetal1", 1913.68, 1012.5], ["TopMetal1", 1989.28, 1012.5]
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data bits outside every register field, and htrans[0], since SEQ and NONSEQ are served alike"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "read data bits that are 0 in every register, the ID value included"
