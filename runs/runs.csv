run,commit,lanes,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
r01,49d87d5 and lane units then uncommitted,4,synthesis,,,,,,,"41,181 logic cells, 4,012 registers; first count"
r02,b838376 and lane units then uncommitted,4,detailed placement,-2.230,-86.3,,0 (trial global route),,"672,798","utilization 54.45% at the floorplan; output stage final add"
r03,e3e399d with the output stage mid-rework,4,detailed route,-9.01 (flow SDC),,0.00,0,0,,"first pass through every stage; worst path through the free test_mode in the flow SDC"
r04,86febcc,4,global route (stopped),-0.391,-324.1,,0,,,"placed -0.22/-3.73, after the tree -0.02 with hold +0.02; 39,090 logic cells"
r05,125cada,3,detailed route and final report,-0.10 (flow SDC),-0.10,-0.08,0,0,"599,873","utilization 53.97% at the floorplan, 58% routed; skew 0.397 ns slow"
r05-eco,125cada,3,ECO re-route (stopped),,,,,"194,491 at iteration 0",,"the re-route lost the routed wiring; stopped"
r06,f6495f7,3,whole sign-off after the ECO,-0.494 (sign-off),-4.614 (sign-off),0.085 (sign-off),0,0,"618,366","flow final -0.31; ECO -0.14 (flow); 24 sign-off checks pass, DRC and LVS clean"
r06-skew,f6495f7,3,global route (stopped),-0.66 (before repair),-151.1,,0,,,"skew target 0.12 ns: no gain"
r06-wide,f6495f7,3,global route (stopped),-0.64 (before repair),-140.4,,,,,"accumulator channel 320 um; GRT-0267 after the chain removal"
r06-outward,f6495f7,3,global route (stopped),-0.44 (after repair),,,0,,,"accumulator pins facing outward: worse than -0.29"
r07,7201f75,3,second ECO round,-0.090 (sign-off),-0.619 (sign-off),0.003 (sign-off),0,0,"619,053","round 1: -0.283 at sign-off, 25 checks pass; flow final +0.04"
r08,06b35b7,3,make signoff from a clean build (three ECO rounds),0.056 (sign-off),0.000 (sign-off),-0.020 (sign-off),0,0,"621,223","SIGNOFF OPEN: 27 checks pass; one hold endpoint and two SRAM read data pins open"
r08-eco_4,06b35b7,3,fourth ECO round (stopped),,,,,,,"repair_design stopped with RSZ-0074"
