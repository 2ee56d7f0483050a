run,record,stage reached,corner,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC markers,cell and macro area (um2),note
first placement,first_placement.rst,placement,slow,1.054,0,-0.597,not routed,not routed,900006,ideal clocks
capture registers free,clock_tree_and_route.rst,global route,slow,-0.320,-0.32,0.239,84 gcell edges (89 tracks) over adjusted capacity,not routed,924381,read path from hist_e1 over hist_o1
capture registers held,clock_tree_and_route.rst,global route,slow,0.831,0,0.244,225 gcell edges (331 tracks) over adjusted capacity,not routed,925118,
first route,clock_tree_and_route.rst,final database,slow,0.459,0,0.240,0 after detailed route,0,924015,sign-off electrical failed on 3 pins
first route,clock_tree_and_route.rst,final database,fast,2.483,0,0.061,0 after detailed route,0,924015,
repair after routing,clock_tree_and_route.rst,final database,slow,0.154,0,0.325,0 after detailed route,0,921407,layout of the first whole sign-off
repair after routing,clock_tree_and_route.rst,final database,fast,2.430,0,0.101,0 after detailed route,0,921407,layout of the first whole sign-off
whole sign-off,signoff_record.rst,final database,slow,0.393,0,0.340,0 after detailed route,0,921211,SIGNOFF PASS at b640c77; slack as sign-off read it
whole sign-off,signoff_record.rst,final database,fast,2.537,0,0.106,0 after detailed route,0,921211,SIGNOFF PASS at b640c77; slack as sign-off read it
