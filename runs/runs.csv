run,commit,lanes,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
r01,49d87d5 and lane units then uncommitted,4,synthesis,,,,,,,"41,181 logic cells, 4,012 registers; first count"
r02,b838376 and lane units then uncommitted,4,detailed placement,-2.230,-86.3,,0 (trial global route),,"672,798","utilization 54.45% at the floorplan; output stage final add"
r03,e3e399d with the output stage mid-rework,4,detailed route,-9.01 (flow SDC),,0.00,0,0,,"first pass through every stage; worst path through the free test_mode in the flow SDC"
r04,86febcc,4,global route (stopped),-0.391,-324.1,,0,,,"placed -0.22/-3.73, after the tree -0.02 with hold +0.02; 39,090 logic cells"
r05,125cada,3,detailed route and final report,-0.10 (flow SDC),-0.10,-0.08,0,0,"599,873","utilization 53.97% at the floorplan, 58% routed; skew 0.397 ns slow"
r05-eco,125cada,3,ECO re-route (stopped),,,,,"194,491 at iteration 0",,"the re-route lost the routed wiring; stopped"
