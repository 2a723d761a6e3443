run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
standin-1,2026-12-20,96a744e,detailed placement,-416.1,-115594.3,43.9,0.0989,not routed,19221.6
real-1,2026-12-20,4356e04,detailed placement,1.2,0.0,-7.3,0.0999,not routed,28609.7
real-2,2026-12-20,1e702e5,detailed placement,-13.0,-13.0,-7.3,0.0998,not routed,28642.9
real-3,2026-12-20,ea054d9,GDS and full sign-off,29.3,0.0,16.6,0,89,29332.4
real-4,2026-12-20,5eaf3b6,GDS,23.8,0.0,11.2,0,0,27746.7
real-4 sign-off,2026-12-20,3caabc4,whole sign-off run on the real-4 GDS,53.2,0.0,10.1,0,0,27561.8
real-4 recheck,2026-12-20,cb831e3,gatesim and coverage repeated on the real-4 netlists,53.2,0.0,10.1,0,0,27561.8
real-5,2026-12-20,51c950d,GDS,31.2,0.0,13.3,0,0,27723.4
real-5 sign-off,2026-12-20,3d09bb8,clean make signoff: SIGNOFF PASS,46.8,0.0,15.1,0,0,27538.5
real-5 sign-off again,2026-12-20,d6c555a,clean make signoff with the scan enable check: SIGNOFF PASS,46.8,0.0,15.1,0,0,27538.5
eco-1,2026-12-20,9eed367,functional ECO on real-5: routed and extracted,30.9,0.0,15.5,0,0,27817.2
release 1.1 sign-off,2026-12-20,9eed367,clean make signoff-eco: SIGNOFF FAIL (equiv: 24 registers mispaired by name),43.7,0.0,15.1,0,0,27817.2
release 1.1 release run,2026-12-21,011461a,signoff --release on make signoff-eco of 309f14d: SIGNOFF FAIL (equiv: 64 registers undecided),43.7,0.0,15.1,0,0,27817.2
release 1.1 sign-off,2026-12-21,cd50803,clean make signoff-eco: SIGNOFF PASS (28 passed),43.7,0.0,15.1,0,0,27817.2
release 1.1 release run,2026-12-21,60b6adf,signoff --release on make signoff-eco of cd50803: SIGNOFF PASS (30 passed),43.7,0.0,15.1,0,0,27817.2
real-5 sign-off at 1.1,2026-12-21,60b6adf,clean make signoff: SIGNOFF PASS (28 passed),46.8,0.0,15.1,0,0,27538.5
release 2.0 first whole run,2026-12-21,69a1def,signoff run without --record: SIGNOFF FAIL (rtl: gated arrays read as memories; record: release 1.0 figures),62.1,0.0,14.5,0,0,27989.7
release 2.0 sign-off,2026-12-21,f55ea54,clean make signoff: SIGNOFF PASS (29 passed; own checks all passed),66.8,0.0,14.8,0,0,28008.5
release 2.0 sign-off repeat,2026-12-21,3203982,clean make signoff: SIGNOFF PASS (29 passed; own checks all passed; figures unchanged),66.8,0.0,14.8,0,0,28008.5
release 2.0 release run,2026-12-21,3203982,signoff --release on make signoff of 3203982: SIGNOFF PASS (30 passed),66.8,0.0,14.8,0,0,28008.5
release 2.1 spares 52 (unit centroids),2026-12-21,uncommitted,flow to GDS: spare reach 64.5 um over 40,27.9,0.0,14.4,0,0,12717.3
release 2.1 spares 156 (grids),2026-12-21,uncommitted,flow to GDS: a cluster on the template store moved 15.1 um,53.8,0.0,5.8,0,0,12812.4
release 2.1 spares 156 (rows clear of macros),2026-12-21,uncommitted,flow to GDS: spare reach 40.9 um over 40,37.9,0.0,12.0,0,0,12788.5
release 2.1 spares 162 (free rows),2026-12-21,1f7983f,flow to GDS: spare reach 34.6 um and control reach 15.3 um kept,39.6,0.0,11.2,0,0,12783.2
release 2.1 sign-off,2026-12-21,db1702b,clean make signoff: SIGNOFF PASS (29 passed; own checks all passed),65.9,0.0,9.7,0,0,28202.0
release 2.2 sign-off,2026-12-21,db1702b,clean make signoff: SIGNOFF FAIL (29 passed; equiv left 64 registers undecided against the fresh synthesis; own checks all passed),65.9,0.0,9.7,0,0,28202.0
release 2.1 release run,2026-12-21,1e3e0c2,signoff --release on make signoff of db1702b: SIGNOFF PASS (30 passed),65.9,0.0,9.7,0,0,28202.0
release 2.2 sign-off after 66874b0,2026-12-21,66874b0,signoff run of flit_dll_metal on the build of db1702b: SIGNOFF PASS (30 passed),65.9,0.0,9.7,0,0,28202.0
release 2.2 release run,2026-12-21,ad59be0,signoff --release of flit_dll_metal on the build of db1702b: SIGNOFF PASS (31 passed),65.9,0.0,9.7,0,0,28202.0
release 2.1 and 2.2 sign-off,2026-12-21,ad59be0,clean make signoff: SIGNOFF PASS for flit_dll (29 passed) and flit_dll_metal (30 passed); own checks all passed; figures unchanged,65.9,0.0,9.7,0,0,28202.0
release 3.0 clean make signoff of 2c194cc,2026-12-22,2c194cc,GDS and views; stopped in check-clocks (pclk capture insertion 353.6 ps); flow figures,32.4,0.0,14.8,not read,not run,not read
tree trial: slew aim 48 ps,2026-12-22,2c194cc with the aim,GDS; check-clocks passes (pclk capture 343.5 ps); flow figures,33.3,0.0,12.1,not read,not run,28307.9
tree trial: slew aim 48 ps and BUFx24 port buffer,2026-12-22,2c194cc with both,GDS; check-clocks fails (pclk capture 351.3 ps); flow figures,37.7,0.0,6.3,not read,not run,28399.4
tree trial: slew aim 48 ps and clock wires on M6 and M7,2026-12-22,2c194cc with both,GDS; check-clocks passes (pclk capture 345.0 ps); flow figures,37.1,0.0,17.1,not read,not run,28443.2
release 3.0 sign-off,2026-12-22,8bf7b9a,clean make signoff: SIGNOFF PASS (29 passed; own checks all passed),72.1,0.0,11.1,0 (82 gcell edges over the adjusted capacity with free tracks),0,28123.0
release 3.0 release run,2026-12-22,57f96b5,signoff --release on the build of 8bf7b9a: SIGNOFF PASS (30 passed),72.1,0.0,11.1,0 (82 gcell edges over the adjusted capacity with free tracks),0,28123.0
release 3.0 repeat on a new machine,2026-12-22,8e79079,clean make signoff: SIGNOFF PASS (29 passed; own checks all passed; runs/signoff.csv unchanged),72.1,0.0,11.1,0 (82 gcell edges over the adjusted capacity with free tracks),0,28123.0
release 3.0 release run,2026-12-22,8886868,signoff --release on the build of 8e79079: SIGNOFF PASS (30 passed),72.1,0.0,11.1,0 (82 gcell edges over the adjusted capacity with free tracks),0,28123.0
release 3.1 trial,2026-12-23,working tree equal to f950713,GDS; signoff-quick slack and electrical PASS; check-clocks pclk capture 342.2 ps,69.3,0.0,12.2,0 (17 gcell edges over the adjusted capacity with free tracks),not run,28224.1
release 3.1 sign-off,2026-12-23,f950713 (own checks and sign-off resumed at 6ebf932 and 0865539),make signoff in a fresh clone: SIGNOFF PASS (29 passed; own checks all passed),69.3,0.0,12.2,0 (17 gcell edges over the adjusted capacity with free tracks),0,28224.1
release 3.1 release run,2026-12-23,192bb86,signoff --release on the build of the make signoff of f950713: SIGNOFF PASS (30 passed),69.3,0.0,12.2,0 (17 gcell edges over the adjusted capacity with free tracks),0,28224.1
