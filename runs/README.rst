Runs
====

Every run of the flow that reached a stage, newest last. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.222 ns setup uncertainty, ideal clocks before the tree and placement parasitics. Up to f1 the estimates used the technology LEF's wire RC, and from f2 on the correlated RC of the flow settings, which is why f2 reads so much worse. Hold is the worst over both corners before any hold repair. Area is standard-cell area without fill. Banned cells are the delay cells and ``sg13g2_mux4_1``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
     - banned
   * - p1
     - before a0eeaf1
     - 6_dpl
     - +0.006
     - 0
     - -0.282
     - not run
     - not run
     - 1,693,205
     - 87.9%
     - 0
   * - p2
     - f5a9ad9
     - 6_dpl
     - +0.019
     - 0
     - -0.232
     - not run
     - not run
     - 1,674,740
     - 62.1%
     - 0
   * - c1
     - before 9f6b499
     - 7_cts (scratch)
     - not timed
     - -
     - not repaired
     - not run
     - not run
     - -
     - -
     - 0
   * - c2
     - before 9f6b499
     - 7_cts (scratch)
     - -11 before repair
     - -
     - not repaired
     - not run
     - not run
     - -
     - -
     - 0
   * - c3
     - before 9f6b499
     - 7_cts (scratch)
     - not repaired
     - -
     - not repaired
     - not run
     - not run
     - -
     - -
     - 0
   * - c4
     - before 9f6b499
     - 7_cts (scratch)
     - +0.032
     - 0
     - +0.018
     - not run
     - not run
     - 1,792,359
     - 65%
     - 0
   * - c5
     - 9f6b499
     - 7_cts
     - +0.015
     - 0
     - +0.018
     - not run
     - not run
     - 1,792,694
     - 65%
     - 0
   * - g1
     - 9f6b499
     - 8_grt trial on c4
     - not timed
     - -
     - -
     - 3,278
     - not run
     - -
     - 65%
     - 0
   * - g2
     - 9f6b499
     - 8_grt trial on c4
     - not timed
     - -
     - -
     - 401
     - not run
     - -
     - 65%
     - 0
   * - g3
     - 9f6b499
     - 8_grt trial on c4
     - not timed
     - -
     - -
     - 120
     - not run
     - -
     - 65%
     - 0
   * - g4
     - 9f6b499
     - 8_grt trial on c4
     - not timed
     - -
     - -
     - 31
     - not run
     - -
     - 65%
     - 0
   * - g5
     - 9f6b499
     - 8_grt trial on c4
     - not timed
     - -
     - -
     - 35
     - not run
     - -
     - 65%
     - 0
   * - g6
     - 9f6b499
     - 8_grt trial on c4
     - not timed
     - -
     - -
     - 11
     - not run
     - -
     - 65%
     - 0
   * - r1
     - before d446d0b
     - 8_grt (scratch)
     - -0.162 at 6_dpl, +0.174 at 7_cts
     - -
     - +0.027 at 7_cts
     - 2,227
     - not run
     - 1,789,708
     - 65%
     - 0
   * - r2
     - before d446d0b
     - 8_grt trial (scratch)
     - -0.039 at 7_cts
     - -0.122
     - +0.021
     - 85
     - not run
     - 1,797,080
     - 65%
     - 0
   * - r3
     - d446d0b
     - 7_cts
     - +0.127
     - 0
     - +0.047
     - -
     - not run
     - 1,794,282
     - 65%
     - 0
   * - r3
     - d446d0b
     - 8_grt
     - -0.060
     - -0.223
     - -0.007
     - 0
     - not run
     - 1,800,509
     - 65%
     - 0 at 7_cts
   * - s1
     - 1029e9a
     - 6_dpl (scratch)
     - -0.049
     - -0.061
     - -0.218
     - not run
     - not run
     - 1,677,964
     - 62%
     - 0
   * - p3
     - 1029e9a
     - 6_dpl (clean clone, .ci/run)
     - +0.059
     - 0
     - -0.345
     - not run
     - not run
     - 1,680,098
     - 62.3%
     - 0
   * - f1
     - 0a75d8f
     - 7_cts
     - +0.145
     - 0
     - +0.020
     - -
     - not run
     - 1,800,026
     - 65%
     - 0
   * - f1
     - 0a75d8f
     - 8_grt
     - -0.062
     - -0.398
     - -0.022
     - 0
     - not run
     - 1,808,129
     - 66%
     - 0
   * - f1
     - 0a75d8f
     - 10_final, sign-off extraction
     - -5.320
     - -2,509
     - -0.043
     - 0
     - 0 (drt), DRC and LVS pass
     - 1,809,100
     - 65.7%
     - 0
   * - f2
     - c84dcb6 and next
     - 6_dpl
     - -1.790
     - -37.1
     - -0.254
     - not run
     - not run
     - 1,730,286
     - 63.6%
     - 0
   * - f2
     - c84dcb6 and next
     - 7_cts
     - -1.541
     - -27.6
     - +0.022
     - -
     - not run
     - 1,913,660
     - 68%
     - 0
   * - f3
     - bd1bde1
     - 7_cts
     - -0.812
     - -18.9
     - +0.022
     - -
     - not run
     - 1,912,497
     - 68%
     - 0
   * - f4
     - a8a61af
     - 6_dpl
     - -1.171
     - -38.5
     - -0.071
     - not run
     - not run
     - 1,729,564
     - 64%
     - 0
   * - f4
     - a8a61af
     - 7_cts
     - -0.536
     - -5.9
     - +0.032
     - -
     - not run
     - 1,919,376
     - -
     - 0
   * - f5
     - 3409512
     - 6_dpl (same as f4)
     - -1.171
     - -38.5
     - -0.071
     - not run
     - not run
     - 1,729,564
     - 64%
     - 0
   * - f5
     - 3409512
     - 7_cts
     - -0.272
     - -1.147
     - +0.036
     - -
     - not run
     - 1,898,401
     - -
     - 0
   * - f6
     - 21b11e5
     - 8_grt
     - -2.505
     - -79.9
     - -0.170
     - 0
     - not run
     - 1,911,427
     - 68%
     - 0
   * - f6
     - 21b11e5
     - 10_final (extracted)
     - -4.543
     - -112.2
     - -0.100
     - -
     - 0 router violations, 0 antenna nets
     - -
     - -
     - -
   * - f6
     - 528ae98
     - 11_eco (extracted)
     - -4.503
     - -367.1
     - -0.009
     - -
     - 0 router violations, 5 antenna nets
     - -
     - -
     - 0
   * - f6
     - 528ae98
     - sign-off of 11_eco
     - -4.254
     - -298.9
     - -0.002
     - -
     - see sign-off
     - -
     - -
     - -
   * - f7
     - a92e707
     - 8_grt
     - -1.107
     - -66.3
     - -0.170
     - 0
     - not run
     - 1,913,513
     - -
     - 0
   * - f7
     - a92e707
     - 10_final (extracted)
     - -1.144
     - -
     - -0.052
     - -
     - 0 router violations, 0 antenna nets
     - -
     - -
     - -
   * - f7
     - 5ce4f0d
     - 11_eco (extracted)
     - -0.947
     - -33.3
     - +0.015
     - -
     - 0 router violations, 9 antenna nets
     - 1,917,525
     - 68.6%
     - 0
   * - f7
     - 5ce4f0d
     - sign-off of 11_eco
     - -0.917
     - -19.25
     - +0.003
     - -
     - see sign-off
     - -
     - -
     - -
   * - e1
     - before 5ce4f0d
     - 11_eco on f6 (scratch)
     - -2.197
     - -30.2
     - -0.021
     - -
     - 0 router violations, 6 antenna nets
     - 1,916,509
     - -
     - 0
   * - t1
     - d1134b9 + fence
     - 6_dpl (scratch)
     - -3.986
     - -290.6
     - -0.194
     - not run
     - not run
     - 1,817,388
     - -
     - 0
   * - t2
     - d1134b9 + tap delay
     - 7_cts (scratch)
     - -0.271
     - -0.975
     - +0.042
     - not run
     - not run
     - 1,897,291
     - -
     - 0
   * - t3
     - 5ce4f0d + read registers
     - 8_grt (scratch)
     - -1.369
     - -86.8
     - +0.005
     - 0
     - not run
     - 1,917,066
     - -
     - 0
   * - e2
     - 5ce4f0d + antenna rounds
     - 11_eco on f7 (scratch)
     - stopped
     - -
     - -
     - -
     - DRT-0352 in the first antenna round
     - -
     - -
     - -
   * - s2
     - 60ec9e6
     - 1_synth (chroma sample register)
     - not timed
     - -
     - -
     - not run
     - not run
     - 1,335,863 (84,884 cells)
     - 53.0% starting
     - 0
   * - f8
     - 4ce573b
     - 6_dpl
     - -0.906
     - -40.0
     - -0.217
     - not run
     - not run
     - 1,730,533
     - 64%
     - 0
   * - f8
     - 4ce573b
     - 7_cts
     - -0.069
     - -0.228
     - +0.043
     - not run
     - not run
     - 1,895,235
     - 68%
     - 0
   * - f8
     - 4ce573b
     - 8_grt
     - -0.771
     - -45.0
     - -0.073
     - 0
     - not run
     - 1,909,705
     - -
     - 0
   * - f8
     - 4ce573b
     - 10_final (extracted)
     - -1.600
     - -
     - -0.143
     - -
     - 0 router violations, 3 antenna nets
     - -
     - -
     - -
   * - f8
     - e5f5ea3
     - 11_eco (extracted), one round
     - -2.480
     - -24.4
     - +0.003
     - -
     - 0 router violations, 10 antenna nets
     - 1,913,804
     - -
     - 0
   * - f8
     - 6024b13
     - 11_eco (extracted), three rounds
     - -1.317
     - -6.2
     - -0.199
     - -
     - 0 router violations, 0 antenna nets
     - 1,914,637
     - 68.5%
     - 0
   * - f8
     - 6024b13
     - sign-off of 11_eco
     - -1.282
     - -2.81
     - -0.173
     - -
     - see sign-off
     - -
     - -
     - -
   * - t4
     - e5f5ea3 + changes
     - 6_dpl (scratch)
     - -7.507
     - -7,091.6
     - -
     - not run
     - not run
     - -
     - -
     - 0
   * - t5
     - e5f5ea3 + changes
     - 7_cts (scratch)
     - -1.859
     - -7.6
     - +0.021
     - not run
     - not run
     - 1,903,590
     - -
     - 0
   * - t6
     - e5f5ea3 + changes
     - 8_grt (scratch)
     - -1.879
     - -137.1
     - +0.003
     - 0
     - not run
     - 1,907,339
     - -
     - 0
   * - e3
     - before 6024b13 (two rounds)
     - 11_eco on f7 (scratch)
     - -0.974
     - -21.0
     - -0.124
     - -
     - 0 router violations, 0 antenna nets
     - 1,919,203
     - -
     - 0
   * - e4
     - c3aa190
     - 11_eco on f8 (scratch)
     - -1.304
     - -6.07
     - +0.021
     - -
     - 0 router violations, 1 antenna net
     - -
     - -
     - -
   * - e5
     - 94b3ae8
     - 11_eco on f8 (scratch)
     - -1.305
     - -6.47
     - +0.020
     - -
     - 0 router violations, 0 antenna nets
     - -
     - -
     - -
   * - k1
     - c6ab071
     - 12_kit on f8 (kit update), sign-off
     - -1.576
     - -23
     - -0.008
     - -
     - 0 router violations, 0 antenna nets
     - -
     - -
     - 0
   * - n1
     - before bc24478, frozen RTL
     - 6_dpl
     - -0.606
     - -10.37
     - -0.134
     - not run
     - not run
     - 1,670,658
     - 62%
     - 0
   * - n2
     - c3e52bc, RTL of s3
     - 6_dpl
     - -1.515
     - -20.4
     - -0.168
     - not run
     - not run
     - 1,681,913
     - 62%
     - 0
   * - n2
     - c3e52bc, RTL of s3
     - 7_cts
     - -0.221
     - -3.74
     - +0.045
     - not run
     - not run
     - 1,839,433
     - 66%
     - 0
   * - n2
     - c3e52bc, RTL of s3
     - 8_grt
     - -0.957
     - -53.1
     - -0.008
     - 0
     - not run
     - 1,844,630
     - 67%
     - 0
   * - n2
     - c3e52bc, RTL of s3
     - 10_final (extracted)
     - -0.454
     - -
     - -0.051
     - -
     - 0 router violations, 0 antenna nets
     - -
     - -
     - -
   * - n2
     - ECO of 50cbe71
     - 11_eco (extracted), four rounds
     - -0.498
     - -6.62
     - +0.023
     - -
     - 0 router violations, 1 antenna net
     - 1,846,849
     - 66.7%
     - 0
   * - n2r
     - n2 with the net-name step of 889fc9d
     - sign-off of 11_eco
     - -0.163
     - -0.98
     - met
     - -
     - see sign-off
     - -
     - -
     - -
   * - n4
     - ecf5e6f, RTL of s4
     - 6_dpl
     - -1.339
     - -12.68
     - -0.198
     - not run
     - not run
     - 1,689,867
     - -
     - 0
   * - n4
     - ecf5e6f, RTL of s4
     - 7_cts
     - +0.162
     - 0
     - +0.041
     - not run
     - not run
     - 1,850,888
     - -
     - 0
   * - n4
     - ecf5e6f, RTL of s4
     - 8_grt
     - -0.430
     - -19.16
     - -0.058
     - 0
     - not run
     - 1,856,570
     - -
     - 0
   * - n4
     - ecf5e6f, RTL of s4
     - 10_final (extracted)
     - -0.138
     - -0.17
     - -0.037
     - -
     - 0 router violations, 1 antenna net
     - -
     - -
     - -
   * - n3
     - n2 with a trial tree script
     - 7_cts (scratch)
     - -0.248
     - -4.36
     - +0.042
     - not run
     - not run
     - 1,839,375
     - -
     - 0
   * - n3
     - n2 with a trial tree script
     - 8_grt (scratch)
     - -0.84
     - -46.6
     - -0.03
     - 0
     - not run
     - -
     - -
     - 0
   * - e6
     - ECO of bbbed04 on n4
     - 11_eco (extracted), four rounds
     - +0.043
     - 0
     - +0.023
     - 0
     - 0 router violations, 0 antenna nets
     - 1,858,840
     - -
     - 0
   * - n5
     - 1813ac5, RTL of s4
     - 6_dpl
     - -1.210
     - -9.65
     - -0.126
     - not run
     - not run
     - 1,692,436
     - 63%
     - 0
   * - n5
     - 1813ac5, RTL of s4
     - 7_cts
     - +0.142
     - 0
     - +0.043
     - not run
     - not run
     - 1,851,904
     - -
     - 0
   * - n5
     - 1813ac5, RTL of s4
     - 8_grt
     - -0.459
     - -9.92
     - +0.027
     - 0
     - not run
     - 1,857,060
     - -
     - 0
   * - n5
     - 1813ac5, RTL of s4
     - 9_drt
     - -
     - -
     - -
     - -
     - 0 router violations, 4 antenna nets before two antenna rounds
     - -
     - -
     - 0
   * - n5
     - 1813ac5, RTL of s4
     - 10_final (extracted)
     - -0.076
     - -
     - -0.038
     - -
     - 0 router violations
     - -
     - -
     - 0
   * - n5
     - ECO of c00efcd
     - 11_eco (extracted), four rounds
     - -0.024
     - -0.02
     - +0.024
     - -
     - 0 router violations, 0 antenna nets, 21 nets without a wire
     - 1,859,401
     - -
     - 0
   * - n5
     - ECO of c00efcd
     - sign-off in part (structure, sdc, constrained, clocks, electrical, slack, routing, antenna)
     - -0.009
     - -0.01
     - +0.002
     - -
     - 21 signal nets open
     - -
     - -
     - -
   * - n5
     - ECO of c00efcd
     - 12_kit trial at 23a1606 (kit update)
     - -
     - -
     - -
     - -
     - stopped: DRT-0352 in the antenna repair, 6 nets without a wire
     - -
     - -
     - 0
   * - n5s
     - n5's final stage, ECO of 429b84a
     - 11_eco (extracted), four rounds, with useful skew
     - +0.154
     - 0
     - +0.024
     - -
     - 0 router violations, 0 antenna nets
     - 1,859,658
     - -
     - 0
   * - n5s
     - n5's final stage, ECO of 429b84a
     - sign-off (checkout of 948a3fd), stopped before DRC ended
     - met
     - 0
     - met
     - -
     - every group but DRC passed, failing only on n2r's stale pending rows
     - -
     - -
     - -
   * - n5s
     - n5's final stage, ECO of 429b84a
     - sign-off (checkout of a7debf6): SIGNOFF PASS
     - +0.261
     - 0
     - +0.003
     - -
     - DRC and LVS clean, no antenna net
     - 1,859,658
     - 67.0%
     - 0
   * - k2, first attempt
     - 948a3fd
     - 12_kit on n5s (kit update), useful skew without a bound; sign-off stopped by memory
     - -0.006
     - -0.01
     - +0.045
     - -
     - 0 router violations, 0 antenna nets; clock skew 0.715 ns
     - -
     - -
     - 0
   * - k2
     - f3696ba
     - 12_kit on n5s (kit update), sign-off
     - -0.037
     - -0.12
     - +0.047
     - -
     - 0 router violations, 0 antenna nets, DRC and LVS clean
     - 1,859,960
     - -
     - 0
   * - k3 (trial)
     - 7e11710
     - 12_kit on n5s, rounds and buffers at weak drivers; sign-off
     - +0.015 (sign-off +0.010)
     - 0
     - +0.044
     - -
     - 0 router violations, 0 antenna nets; one capacitance miss of 0.8 fF at sign-off
     - -
     - -
     - 0
   * - n6
     - 88e4747 to 10_final, 83fef12 from 11_eco
     - 10_final, from an empty build folder
     - -0.076
     - -
     - -0.038
     - 0
     - 0 router violations (detailed route)
     - -
     - -
     - 0
   * - n6
     - 83fef12
     - 11_eco (extracted), four rounds
     - +0.161
     - 0
     - +0.024
     - -
     - 0 router violations, 0 antenna nets
     - 1,859,682
     - 67.0%
     - 0
   * - n6
     - 83fef12
     - sign-off with --release: SIGNOFF PASS
     - +0.261
     - 0
     - +0.040
     - -
     - DRC (without the extra rules) and LVS clean, antenna deck 0 markers
     - 1,859,682
     - 67.0%
     - 0
   * - k4
     - 9e3dcb9
     - 12_kit on n6, capacitance margin; sign-off: SIGNOFF PASS
     - +0.024
     - 0
     - +0.051
     - -
     - DRC with the extra rules and LVS clean; 2 unchanged cells moved
     - -
     - -
     - 0
   * - k5
     - 3f8455c
     - 12_kit on n6, unchanged cells locked; sign-off: SIGNOFF PASS
     - +0.024
     - 0
     - +0.050
     - -
     - 0 router violations, 0 antenna nets, 0 cells moved
     - -
     - -
     - 0
   * - k6
     - 4dd2bc6
     - 12_kit on n6, SRAM clock pins tapped later for the skew; sign-off: SIGNOFF PASS (record)
     - +0.024
     - 0
     - +0.050
     - -
     - DRC with the extra rules and LVS clean; 0 cells moved; skew 0.552 ns
     - -
     - -
     - 0
   * - n7
     - 8eab33d (to 10_final), 4dd2bc6 (11_eco)
     - 11_eco (extracted), four rounds; layout byte for byte n6's
     - +0.161
     - 0
     - +0.024
     - -
     - 0 router violations, 0 antenna nets
     - 1,859,682
     - 67.0%
     - 0
   * - n7
     - c9cc84f
     - make signoff, sign-off with --release: SIGNOFF PASS
     - +0.261
     - 0
     - +0.040
     - -
     - DRC (without the extra rules) and LVS clean, antenna deck 0 markers
     - 1,859,682
     - 67.0%
     - 0
   * - k7
     - c9cc84f
     - 12_kit on n7 in make signoff; sign-off with --release: SIGNOFF PASS; layout byte for byte k6's
     - +0.024
     - 0
     - +0.050
     - -
     - DRC (without the extra rules) and LVS clean; 0 cells moved; skew 0.552 ns
     - -
     - -
     - 0
   * - k7b
     - 16478db
     - 12_kit on n7 again after the clock sinks moved to a shared file; result byte for byte k7's
     - +0.024
     - 0
     - +0.050
     - -
     - 0 router violations, 0 antenna nets (not signed off again: same files)
     - -
     - -
     - 0
   * - d1
     - 3fc4db6
     - 13_decision on k7 (first RTL patch, 661 new cells); detailed route of the patch stuck, stopped
     - -
     - -
     - -
     - -
     - 37 router violations (36 Metal4 shorts of apb_pwdata[29] with the supply straps)
     - -
     - -
     - 0
   * - d2
     - 4148aad
     - 13_decision on k7 (433 new cells, port buffers); first extraction, stopped in round 1
     - -7.980
     - -
     - +0.037
     - 0
     - 0 router violations
     - -
     - -
     - 0
   * - d3
     - 92e6b15
     - 13_decision on k7; first extraction, round 1 stopped (RSZ-0074)
     - -4.361
     - -
     - +0.023
     - 0
     - 0 router violations
     - -
     - -
     - 0
   * - d4
     - fa0017b
     - 13_decision on k7; first extraction, stopped in round 1
     - -4.366
     - -
     - +0.023
     - 0
     - 0 router violations
     - -
     - -
     - 0
   * - k7c, k7d
     - 4529540, fa0017b
     - 12_kit on n7 again with the shared repair procedures; results byte for byte k7's
     - +0.024
     - 0
     - +0.050
     - -
     - 0 router violations, 0 antenna nets
     - -
     - -
     - 0
   * - d5
     - 62bf39a
     - 13_decision on k7 (second RTL patch, 467 new cells, 122 new registers); round 1 extraction, stopped in round 2
     - -0.318
     - -
     - +0.051
     - 0
     - 0 router violations
     - -
     - -
     - 0
   * - d6
     - ca22dd0
     - 13_decision on k7, rounds with useful skew, complete; sign-off: SIGNOFF FAIL (port-buffer loops, fanout), 22 groups passed
     - +0.029
     - 0
     - +0.051
     - 0
     - 0 router violations, 0 antenna nets; DRC with the extra rules and LVS clean
     - 1,873,199
     - 67.4%
     - 0
   * - d7
     - 121c658
     - 13_decision on k7 with the port-buffer fix; stopped in its first route
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - d8
     - 9def7ef
     - 13_decision on k7 with the port-buffer and fanout fixes; first extraction, not finished in the session
     - -3.607
     - -
     - -0.087
     - 0
     - 0 router violations
     - -
     - -
     - 0
   * - d9
     - 7b42f86
     - 13_decision on k7, pair copy beside the decision unit; first extraction, stopped
     - -4.273
     - -
     - -0.063
     - 0
     - 0 router violations
     - -
     - -
     - 0
   * - d10
     - 6bcb310
     - 13_decision on k7, grouped tree joins, clock node copies, every input stage at its register; first extraction, stopped
     - -4.828
     - -
     - -0.063
     - 0
     - 0 router violations
     - -
     - -
     - 0
   * - d11
     - 854892b
     - 13_decision on k7, data pins from the tree net of earliest arrival; complete in two rounds, 1,070 instances changed (0.97%)
     - +0.021
     - 0
     - +0.051
     - 0
     - 0 router violations, 0 antenna nets
     - 1,874,894
     - 67.4%
     - 0
   * - d12
     - 0ec8f0d
     - 13_decision on k7 as d11, pair copy at the driver of its load enable; stopped in round 3 (-0.064 ns at r2)
     - -0.064
     - -
     - +0.050
     - 0
     - 0 router violations
     - -
     - -
     - 0
   * - n8
     - 084accb
     - release 1.1's make signoff from an empty folder, 1_synth to 11_eco; sign-off with --release: SIGNOFF PASS (lock group not run, passed alone); layout byte for byte n7's
     - +0.261
     - 0
     - +0.040
     - -
     - DRC (without the extra rules) and LVS clean, antenna deck 0 markers
     - 1,859,682
     - 67.0%
     - 0
   * - k8
     - 084accb
     - 12_kit on n8 in the same make signoff; sign-off with --release: SIGNOFF PASS; layout byte for byte k7's
     - +0.024
     - 0
     - +0.051
     - -
     - DRC (without the extra rules) and LVS clean; 0 cells moved; skew 0.552 ns
     - -
     - -
     - 0
   * - d13
     - 084accb
     - 13_decision on k8 in the same make signoff; sign-off with --release: SIGNOFF PASS; layout byte for byte d11's
     - +0.021
     - 0
     - +0.010
     - 0
     - DRC (without the extra rules) and LVS clean
     - 1,874,894
     - 67.4%
     - 0
   * - n8x
     - fe097fd
     - 11_eco rerun at 8 threads on a copy of n8's 10_final under the 2.0 scripts (own extraction); 11_eco.def, .v and .txt byte for byte n8's
     - +0.161
     - 0
     - +0.024
     - -
     - 0 router violations (n8's)
     - 1,859,682
     - 67.0%
     - 0
   * - k8x
     - fe097fd
     - 12_kit on n8x by make kit-eco THREADS=8 (own extraction); 12_kit.def, .v, .txt and SRAM clock list byte for byte k8's
     - +0.024
     - 0
     - +0.050
     - -
     - 0 router violations (k8's)
     - -
     - -
     - 0
   * - w0
     - before f2f34d1
     - 6_dpl and 7_cts of release 2.0, first placement with spares; stopped in 8_grt: spare supplies unconnected, tree not balanced (spare flops read -inf)
     - -
     - -
     - -
     - not run
     - not run
     - -
     - -
     - 0
   * - w1
     - f2f34d1
     - 6_dpl of release 2.0 (derived kit, 62 spare clusters), 6 threads
     - -0.522
     - -5.329
     - -0.364
     - not run
     - not run
     - 1,728,744
     - 63.5%
     - 0
   * - w1
     - f2f34d1
     - 7_cts; first global route with no overflow, stopped in 8_grt for the leaf sizing
     - +0.113
     - 0
     - +0.044
     - 0 (first global route)
     - not run
     - 1,895,663
     - 68.0%
     - 0
   * - w2
     - f2f34d1 with the trunk rule
     - 8_grt of w1's tree with a 2W 2S rule on the 24 trunk and H-tree nets; stopped with GRT-0183
     - -
     - -
     - -
     - 2 (first global route, Metal5)
     - not run
     - -
     - -
     - 0
   * - w3
     - 6d16f78
     - 7_cts of w1's placement with the leaves sized (402 buf_2, 648 buf_4, 6 buf_8)
     - +0.136
     - 0
     - +0.042
     - not run
     - not run
     - 1,884,655
     - 67.7%
     - 0
   * - w3
     - c089378
     - 8_grt with the incremental routes and antenna repair allowing congestion (two earlier tries stopped with GRT-0232)
     - -0.712
     - -24.469
     - +0.038
     - 0 (16 gcells of overflow 1 on the way)
     - not run
     - 1,892,416
     - 68.0%
     - 0
   * - w3
     - c089378
     - 10_final, on its own extraction at the closure ECO's start; clk insertion 2.748 ns and skew 0.575 ns slow (over the limit and the aims)
     - -0.621
     - -
     - -0.023
     - 0
     - 0 router violations, 0 antenna nets
     - -
     - -
     - 0
   * - n9, k9
     - 798fabc
     - the release blocks rebuilt from an empty build folder (make decision-eco THREADS=8); 11_eco and 12_kit stage summaries equal to n8's and k8's; clk judged with OCV at the slow corner: n9 insertion 2.648 ns, skew 0.747 ns; k9 2.724 ns and 0.729 ns
     - +0.161 (n9), +0.024 (k9)
     - 0
     - +0.024 (n9), +0.050 (k9)
     - 0
     - 0 router violations, 0 antenna nets
     - 1,859,682 (n9)
     - -
     - 0
   * - d14
     - 798fabc
     - 13_decision, release 1.1's decision ECO rebuilt on k9; setup and hold as d13, clock midpoints 2.577 / 0.566 ns against d11's 2.588 / 0.569 ns; clk judged with OCV at the slow corner: insertion 2.735 ns, skew 0.745 ns
     - +0.021
     - 0
     - +0.051
     - 0
     - 0 router violations, 0 antenna nets
     - -
     - -
     - 0
   * - r0
     - b3e0c45
     - 8_grt of release 1.1's design from synthesis (4 threads, trial); 58 overflow in 35 gcells at the first route, GRT-0232 at the first incremental route; rerun with the incremental routes allowing overflow
     - -1.953
     - -13.178
     - -0.043
     - 58 at the first route, 0 at the end
     - not run
     - 1,874,018
     - 67%
     - 0
   * - r0k
     - a56ef5c
     - 8_grt of r0's synthesis with the chimney above the south pins kept at 30% density
     - -0.419
     - -7.692
     - -0.026
     - 0
     - not run
     - 1,873,103
     - 67%
     - 0
   * - r1
     - 6a38e47
     - 7_cts of release 1.2 (6 threads)
     - +0.152
     - 0
     - +0.038
     - not run
     - not run
     - 1,924,677
     - 69%
     - 0
   * - r1
     - 6a38e47
     - 8_grt
     - -0.474
     - -8.336
     - +0.034
     - 0
     - not run
     - 1,930,712
     - 69%
     - 0
   * - r1
     - 6a38e47
     - 9_drt (stopped by the session end in the detailed route after the antenna repair, at 1 violation)
     - not timed
     - not timed
     - not timed
     - 0
     - 1
     - not read
     - 69%
     - 0
   * - r2
     - e2d887f
     - 7_cts of release 1.2 with the keep-out for global placement only (8 threads)
     - +0.138
     - 0
     - +0.047
     - not run
     - not run
     - 1,923,696
     - 69%
     - 0
   * - r2
     - e2d887f
     - 8_grt
     - -0.502
     - -14.619
     - +0.005
     - 0
     - not run
     - 1,930,438
     - 69%
     - 0
   * - r2
     - e2d887f
     - 9_drt (17 passes, two antenna rounds)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
     - 69%
     - 0
   * - r2
     - e2d887f
     - 11_eco (closure ECO, extracted)
     - +0.173
     - 0
     - +0.020
     - 0
     - 0
     - 1,933,697
     - 69%
     - 0
   * - r2
     - e2d887f
     - 12_kit (kit ECO, derived kit, extracted)
     - +0.030
     - 0
     - +0.041
     - 0
     - 0
     - 1,935,502
     - 69.1%
     - 0
   * - r3t
     - 1a5b910 (trial, stage run by hand at 4 threads)
     - 7_cts of the channel tap and the feeds beside their node on a copy of r2's 6_dpl
     - +0.132
     - 0
     - +0.030
     - not run
     - not run
     - 1,927,385
     - 69%
     - 0
   * - r3
     - 7c89975
     - 6_dpl of release 1.2 with the 1.x floorplan's pin list (8 threads)
     - -0.636
     - -7.005
     - -0.460
     - not run
     - not run
     - 1,745,355
     - 64%
     - 0
   * - r3
     - 7c89975
     - 7_cts with a tap for the source channel and the SRAM feeds beside their node
     - +0.134
     - 0
     - +0.040
     - not run
     - not run
     - 1,931,175
     - 69%
     - 0
   * - r3
     - 7c89975
     - 8_grt
     - -0.563
     - -14.396
     - -0.031
     - 0
     - not run
     - 1,936,663
     - 69.1%
     - 0
   * - r3
     - 7c89975
     - 9_drt (9 passes, two antenna rounds)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
     - 69.1%
     - 0
   * - r3
     - ea2ad05
     - 11_eco, stopped in its first round's detailed route (404 overflow in the incremental global route; 416 violations after 30 passes)
     - -1.138 at its start
     - not read
     - -0.048 at its start
     - 404
     - 416
     - not read
     - 69.1%
     - 0
   * - r4t
     - 16e2963 (trial, stage run by hand at 4 threads)
     - 7_cts with over-limit builder buffers split and the clock mux balanced in shift, on a copy of r3's 6_dpl
     - +0.134
     - 0
     - +0.040
     - not run
     - not run
     - 1,931,153
     - 69%
     - 0
   * - r4
     - 16e2963
     - 7_cts of r3's placement with over-limit builder buffers split and the clock mux balanced in shift
     - +0.134
     - 0
     - +0.040
     - not run
     - not run
     - 1,931,153
     - 69%
     - 0
   * - r4
     - 16e2963
     - 8_grt with 0.12 ns more hold on the data inputs
     - -0.552
     - -12.880
     - -0.028
     - 0
     - not run
     - 1,940,408
     - 69.2%
     - 0
   * - r4
     - 16e2963
     - 9_drt (20 passes to 1 short, two antenna rounds to 0)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
     - 69.2%
     - 0
   * - r4
     - 16e2963
     - 11_eco (3 rounds, 96 instances added)
     - +0.139
     - 0
     - +0.024
     - 0
     - 0
     - 1,943,054
     - 69.3%
     - 0
   * - r4
     - 16e2963
     - 12_kit (kit ECO without lifting leaves; clock skew with OCV 0.610 ns)
     - +0.026
     - 0
     - +0.051
     - 0
     - 0
     - not read
     - not read
     - 0
   * - r4L
     - 0a4e5f1 (kit stage on a copy of r4's build folder)
     - 12_kit with 174 early leaves lifted (clock 2.645 / 0.579 ns with OCV)
     - +0.026
     - 0
     - +0.051
     - 0
     - 0
     - 1,947,811
     - 69.4%
     - 0
   * - n10s
     - c7e15b4 (first start of n10, stopped in detailed routing)
     - 8_grt, first form of the diodes (1,035 at the end of the stage)
     - -0.458
     - -11.661
     - +0.053
     - 0
     - not run
     - 1,862,639
     - not read
     - 0
   * - r5s
     - c7e15b4 (first start of r5, stopped in detailed routing)
     - 8_grt, first form of the diodes (1,583 at the end of the stage)
     - -0.916
     - -24.787
     - -0.009
     - 0
     - not run
     - 1,949,716
     - not read
     - 0
   * - n10
     - 3ad2ae9
     - 11_eco, diodes at the SRAMs' edges, from an empty build folder (sign-off: setup -0.014 ns at one endpoint)
     - -0.016
     - -0.016
     - +0.024
     - 0
     - 0
     - 1,864,494
     - 67.2%
     - 0
   * - r5
     - 3ad2ae9
     - 12_kit, diodes at the SRAMs' edges, from an empty build folder (clock 2.721 / 0.571 ns with OCV; sign-off hold -0.016 ns in shift)
     - +0.022
     - 0
     - +0.050
     - 0
     - 0
     - 1,949,961
     - 69.4%
     - 0
   * - r5k
     - 966aa1e (kit stage alone on a copy of r5's build folder, trial, 6 threads)
     - 12_kit with capture hold after each round, late taps trimmed to 2.66 ns (clock 2.677 / 0.567 ns with OCV)
     - +0.022
     - 0
     - +0.050
     - 0
     - 0
     - not read
     - not read
     - 0
   * - r6
     - e823e03 (stages 1 to 10), 966aa1e (11_eco, 12_kit); four-entry queue, from an empty build folder; databases lost with the machine
     - 12_kit (clock 2.530 / 0.567 ns with OCV; -0.036 ns of setup in the kit's slow-corner timing session; sign-off's slack group failed one item, not read)
     - +0.018
     - 0
     - +0.053
     - 0
     - 0
     - not read
     - not read
     - 0
   * - r7
     - b2d5276 (from an empty build folder, started at 966aa1e)
     - 12_kit, one round (every stage's figures equal r6's; clock 2.530 / 0.567 ns with OCV; sign-off's slack and 14 other groups pass in an ``--only`` run)
     - +0.018
     - 0
     - +0.050
     - 0
     - 0
     - 1,903,427
     - 68.2%
     - 0

Records: ``p1-first-synthesis.rst`` (cell count against the plan, outline too small), ``p2-outline.rst`` (outline from 53% starting utilization), ``p2-signoff-probe.rst`` (netlist checks of sign-off on the placed checkpoint) ``c-clock-tree.rst`` (clock tree runs c1 to c5; c1 to c4 ran on scratch copies of p2), ``v1-reset-scan-mutants.rst`` (reset and scan simulations, mutant survivors), ``g-global-route.rst`` (global route trials g1 to g6 and floorplan runs r1 to r3) ``s1-register-names.rst`` (synthesis that keeps the RTL's register names) ``f-routed-runs.rst`` (the first routed layout f1 with its sign-off probe, the wire model, and runs f2 to f8, with the sign-offs of f6, f7 and f8 and the ECO trials e1 to e4) ``t-floorplan-trials.rst`` (floorplan, placement and clock trials t1 to t6), ``a1-area-growth.rst`` (f8's cell area by class and stage), ``s3-register-fanout.rst`` (control registers copied by the group that they drive), ``v2-test-mode-and-resets.rst`` (test-mode run and the named reset tests), ``v3-second-draw.rst`` (function checks on the merged RTL and the second mutant draw), ``e5-eco-procedure.rst`` (the closure ECO as one round procedure, with capture hold repair), ``ad1-antenna-deck.rst`` (the kit's antenna deck on f8's final GDS), ``n-bank-rows.rst`` (runs n1 to n3, the two bank rows and the trunk and H-tree), ``s4-broadcast-registers.rst`` (registers for the source row and the grid at the chroma engines and the rows of lanes, placed only), ``k1-kit-eco.rst`` (the kit-update ECO on f8; k2 on n5s is in ``doc/kit_update.rst`` with its list ``k2-kit-changes.txt``), ``e6-eco-annotation.rst`` (the closure ECO on fully annotated parasitics, without pin swaps) ``n5-routed.rst`` (run n5 and its ECO run n5s with useful skew) ``n6-release.rst`` (the release build n6 from an empty build folder, and the kit ECO runs k3 to k5; the list of k5's changed instances is ``k5-kit-changes.txt``) ``n7-release-build.rst`` (the kit ECO k6 that closes the clock skew, and the release build n7 with its kit ECO k7 in one build folder, both signed off with ``--release``; the list of k6's changed instances is ``k6-kit-changes.txt``), ``v4-decision-bench.rst`` (the testbench of release 1.1 on the patched RTL) ``d-decision-eco.rst`` (the decision ECO trials d1 to d12 of release 1.1, and the kit stage reruns k7c and k7d) ``n8-release-1-1.rst`` (release 1.1's release run, n8 with k8 and d13, all three signed off with ``--release``) ``w-release-2-0.rst`` (release 2.0's runs w0 to w3: the first placement with spares, the trunk rule's trial and the first full build; and n8x and k8x, the frozen closure ECO and the kit ECO rerun under the 2.0 scripts) ``r-release-1-2.rst`` (release 1.2's runs r0, r0k, r1, r2, r3, r4 and r4L) ``a2-sram-diodes.rst`` (diodes at the SRAMs' edges and the strict antenna count: the frozen flow n10 and release 1.2's r5, both from an empty build folder) and ``a3-fill-order.rst`` (release 1.2's stored placement and four-entry queue for every fill order, the kit ECO trial r5k on r5's closure ECO, and runs r6 and r7 from an empty build folder). n9 and k9 are release 1.1's blocks rebuilt at 798fabc on a new machine, whose earlier build folders were gone; the README's Status section gives their clock judged with OCV. From c5 on, hold is after repair. p3 is the landing check of the synthesis of s1 in the real flow, with chains of 1,648 and 1,649 flops (13,188 in all); it passed in 13.7 minutes from a clean clone with an empty HOME.

s2 is the synthesis of the third change after freeze, a register for each chroma engine's selected samples (plan, Die size); its bench, coverage and mutants passed (``signoff run --only lock,design,bench,mutants,coverage,rtl``; the rtl group failed there as it must, comparing the new RTL with f7's netlist of the old one), and f8 is its first layout, signed off at 6024b13 (``f-routed-runs.rst``).

``kfme_layout.png`` is r7's layout after its kit ECO (``make picture BUILD=build/kfme_r12 PICTURE_DB=build/kfme_r12/12_kit.odb`` at b2d5276), the newest routed layout; it is byte for byte the picture drawn of r6's.
