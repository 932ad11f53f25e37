Sign-off runs
=============

Every check of ``signoff run`` ran on the partition's GDS twice: on run part-route-2, and on run part-route-3
after the timing ECO (flow/eco.tcl). The second run was started with ``--record``, and the sign-off tool
wrote runs/signoff.csv from it. Each failure stands in signoff/pending with its figure.

Partition
---------

=============  ==========================================  ==============================================
check          part-route-2                                part-route-3 with the ECO
=============  ==========================================  ==============================================
lock, design   pass                                        pass
size           pass (39,035 cells)                         pass
structure      fail: det_data[61:60] constant, not listed  pass (listed under [[allow]])
crossings      fail: reset synchronizer not listed         pass (listed under [[crossing]])
bench          pass (15 runs)                              pass
coverage       pass (98.9% lines, 98.5% branches)          pass
equiv, rtl     pass                                        pass
gatesim        pass                                        pass
placement      pass                                        pass
macros, grid   pass                                        pass
antenna        pass                                        fail: 5 nets over the ratio of 200 (up to 309)
routing        pass                                        fail: 9,416 Min Area markers on Metal2 to
                                                           Metal4 and 4 Metal2 spacing markers
parasitics     pass                                        pass
corners        pass                                        pass
slack          fail: setup -0.807 ns (93 endpoints),       fail: setup -0.213 ns (6 endpoints), hold
               hold -0.006 ns (2 endpoints)                -0.123 ns (1 endpoint)
electrical     fail: slew on 7 pins, capacitance on 5,     fail: capacitance on 2 pins (313.5 fF against
               scan_in[1] and scan_in[2] unbuffered        300 fF)
clocks         fail: port skew 0.539 ns (bar 0.5)          pass
sdc,           pass                                        pass
constrained,
exceptions
power          pass (32.4 mW)                              pass
ir             pass (0.213%)                               pass
drc            pass                                        fail: 39,008 minimum-area markers (M2.d,
                                                           M3.d, M4.d), 3 M2.a and 5 M2.b
lvs            pass                                        pass
mutants        open: 25 of 30 (83%, bar 85%)               open: 25 of 30 (83%, bar 85%)
record         error: no runs/signoff.csv                  not compared: 14 figures written to
                                                           runs/signoff.csv
=============  ==========================================  ==============================================

Run part-route-2 missed setup by 0.81 ns on the paths out of G1's read registers into lane 1's fold. Those
registers carried the 0.8 ns SRAM skew, and each was a one-drive flip-flop fixed at the SRAM pin that drove
238 fF into the logic area. Run part-route-3 keeps the read registers off the skew and lets repair size and
buffer the port registers, which took the miss to 0.35 ns on 14 endpoints and cleared the port skew. The ECO
then took it to 0.21 ns on 6 endpoints. It also brought the one hold miss (a storage write-data net that it
rebuffered), the five antenna misses on nets that it rerouted, since it runs no antenna repair, and 9,416 Min
Area markers all over the partition. The same run's layout before the ECO (5_route.odb) passes the routing check
on its own (``signoff run ... --only routing`` on a configuration pointed at that database), so the ECO's
incremental detailed route dropped the min-area patches of wires that it did not otherwise touch. The kit's DRC
deck sees the same damage (32,878 M2.d, 5,010 M3.d and 1,120 M4.d markers), where run part-route-2 was clean. A second ECO
round, with antenna repair after its detailed route, is the next step.
