run,level,stage,WNS (ps),TNS (ps),hold (ps),overflow,DRC,cell area (um2),record
001,lane and top,synthesis,+3 (estimate),0,n/a,n/a,n/a,"2,929 and 647",001-first-synthesis
002,lane,placement,-142.2,-278.6,not run,0,n/a,"3,062",002-first-placement
002,top,placement,-554.3,-554.3,not run,0,n/a,n/a,002-first-placement
003,lane,final,+37.9,0,+9.0,0,0,"3,453",003-first-route
003,top,final,+46.6,0,+12.1,0,0,n/a,003-first-route
004,lane,sign-off,+48.1,0,+8.4,0,0,"3,453",004-first-signoff
004,top,sign-off,+50.9,0,-125.2 (shift),0,0,"1,010",004-first-signoff
005,top,sign-off (ir),n/a,n/a,n/a,0,0,n/a,005-power-and-shift
005,lane and top,"flat, own checks",+53.7,0,+9.9,0,0,n/a,005-power-and-shift
007,lane,"sign-off, PASS",+59.8,0,+7.7,0,0,"3,465",007-lane-signoff
008,top,"sign-off, 28 of 29",+99.6,0,+18.8,0,0,"1,294",008-top-signoff
009,lane and top,RTL freeze,n/a,n/a,n/a,n/a,n/a,n/a,009-rtl-freeze
010,top,ECO after routing,+63.8,0,+33.6 (shift),0,0,n/a,010-eco-stage
010,lane,ECO after routing,+35.2,0,+8.9,0,0,n/a,010-eco-stage
011,top,flat core skew 89.1 to 59.8 ps,n/a,n/a,n/a,n/a,n/a,n/a,011-core-skew
012,lane,"sign-off rtl, no retimed entry",n/a,n/a,n/a,n/a,n/a,n/a,012-register-names
013,lane,"clean sign-off, FAIL (record)",+38.9,0,+7.5,0,0,"3,457",013-release
013,lane,"release sign-off, PASS",+38.9,0,+7.5,0,0,"3,457",013-release
013,top,"release sign-off, PASS",+72.3,0,+19.5,0,0,"1,335",013-release
013,lane and top,"flat, own checks",+35.2,0,+8.9,0,0,n/a,013-release
014,lane,"worst paths, release build",+35.2,n/a,+7.6,n/a,n/a,"3,457",014-power-and-paths
014,top,"worst paths, release build",+63.8,n/a,+15.8,n/a,n/a,"1,335",014-power-and-paths
015,lane,"final, rows inset",+19.8,0,+8.2,0,0,"3,504",015-boundary-pins-scan-hold
015,top,"route, M6 open over lane pins",n/a,n/a,n/a,0,12,n/a,015-boundary-pins-scan-hold
015,top,"final, shift hold cells on scan branches",+85.1,0,+14.6,0,0,n/a,015-boundary-pins-scan-hold
015,lane,"sign-off, PASS",+26.8,0,+7.8,0,0,"3,466",015-boundary-pins-scan-hold
015,top,"sign-off, PASS",+88.9,0,+24.8,0,0,"1,382",015-boundary-pins-scan-hold
015,lane and top,"flat, own checks",+19.8,0,+8.2,0,0,n/a,015-boundary-pins-scan-hold
017,lane,"release sign-off, PASS",+26.8,0,+7.8,0,0,"3,466",017-release-1.0.1
017,top,"release sign-off, PASS",+88.9,0,+24.8,0,0,"1,382",017-release-1.0.1
017,lane and top,"flat, own checks",+19.8,0,+8.2,0,0,n/a,017-release-1.0.1
018,lane,"sign-off power, 1.0.1 layout, traffic window",n/a,n/a,n/a,n/a,n/a,"3,466",018-traffic-power-baseline
019,lane,"sign-off, PASS, gated",+61.5,0,+7.9,0,0,"2,944",019-clock-gating
019,top,"sign-off, PASS, gated",+116.4,0,+18.7,0,0,"1,211",019-clock-gating
019,lane and top,"flat, own checks",+57.5,0,+8.1,0,0,n/a,019-clock-gating
020,lane,"release sign-off, PASS",+61.5,0,+7.9,0,0,"2,944",020-release-1.1
020,top,"release sign-off, PASS",+116.4,0,+18.7,0,0,"1,211",020-release-1.1
020,lane and top,"flat, own checks",+57.5,0,+8.1,0,0,n/a,020-release-1.1
021,lane,"sign-off, PASS, spares",+67.0,0,+8.8,0,0,"3,007",021-release-1.2
021,top,"sign-off slack, spares",+105.0,0,+29.4,0,0,"1,265",021-release-1.2
021,lane and top,"flat, own checks",+59.8,0,+9.0,0,0,n/a,021-release-1.2
022,lane,"ECO sign-off, PASS, metal only",+67.0,0,+8.8,0,0,"3,007",022-release-1.2.1
022,top,"ECO sign-off, goals (cell removed)",+105.0,0,+29.4,0,0,"1,265",022-release-1.2.1
021,lane,"release sign-off, PASS",+67.0,0,+8.8,0,0,"3,007",021-release-1.2
021,top,"release sign-off, PASS",+105.0,0,+29.4,0,0,"1,265",021-release-1.2
022,lane,"release ECO sign-off, PASS",+67.0,0,+8.8,0,0,"3,007",022-release-1.2.1
022,top,"release ECO sign-off, PASS",+105.0,0,+29.4,0,0,"1,265",022-release-1.2.1
023,lane,"release ECO sign-off of 8f1d730, PASS",+67.0,0,+8.8,0,0,"3,007",023-release-1.2.1-rerun
023,top,"release ECO sign-off of 8f1d730, PASS",+105.0,0,+29.4,0,0,"1,265",023-release-1.2.1-rerun
024,lane,"layout at 907 ps, sign-off at 998 / 907 ps",+136.7 / +45.7,0,+11.3,0,0,"3,092",024-fast-grade-layout
024,top,"layout at 907 ps, sign-off at 998 / 907 ps",+142.2 / +51.2,0,+30.0,0,0,"1,267",024-fast-grade-layout
025,lane,"release sign-off at 998 / 907 ps, PASS",+136.7 / +45.7,0,+11.3,0,0,"3,092",025-release-1.3
025,top,"release sign-off at 998 / 907 ps, PASS",+142.2 / +51.2,0,+30.0,0,0,"1,267",025-release-1.3
026,lane,"working build, sign-off at 998 / 907 ps, PASS",+143.8 / +52.8,0,+7.8,0,0,"2,920",026-hold-and-repair-cells
026,top,"working build, sign-off at 998 / 907 ps, PASS",+176.7 / +85.7,0,+10.3,0,0,953,026-hold-and-repair-cells
027,top,"first layout after the fault mends, sign-off at 998 ps, FAIL (slew 342 ps on the scan_en tree)",+170.2,0,+8.4,0,0,961,027-realignment-and-reset-faults
027,lane,"working build, sign-off at 998 / 907 ps, PASS",+138.7 / +47.7,0,+9.2,0,0,"2,892",027-realignment-and-reset-faults
027,top,"working build, sign-off at 998 / 907 ps, PASS",+169.2 / +78.2,0,+8.4,0,0,961,027-realignment-and-reset-faults
