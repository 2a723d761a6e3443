run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
standin-1,2026-12-20,96a744e,detailed placement,-416.1,-115594.3,43.9,0.0989,not routed,19221.6
real-1,2026-12-20,4356e04,detailed placement,1.2,0.0,-7.3,0.0999,not routed,28609.7
real-2,2026-12-20,1e702e5,detailed placement,-13.0,-13.0,-7.3,0.0998,not routed,28642.9
