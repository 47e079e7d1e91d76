Power recovery, the split of release 3.0's power
================================================

Where the power of release 3.0 goes, before any change (item 1 of the power
recovery). ``make power-split`` (run power-split-1) ran the sign-off's power
check alone on the layout of fast-1 (DEF md5 9d5caf7b, rebuilt byte for byte
from commit a53dad3's flow on this machine) with sign-off 1.6d, traced each
clock from its port through the tree's buffers and every clock gate
(``scripts/clock_groups.tcl``), and split the check's per-instance table by
the tables below (``scripts/power_split.py``, whose output they are). The
check gave 22.171 mW, the figure of fast-signoff-2, on its workload of
7.79 ms (1.02 million core cycles), in which the update runs 51.5% of the
time (the duty of ``u_sequencer.running``) and no stall is requested: the
enable of every RTL stall gate is 1 in every cycle.

A register counts as clocked in most cycles where its clock pin toggles in
over half of the core cycles, and as having an enable of its own where
synthesis mapped it with one (``$_DFFE`` in its name). The share of a gate's
clocks that it passes is its output's activity over its input's.

Power by group (fast-1), 22.171 mW
----------------------------------

====================================================  =========  =====  =====
group                                                 instances  mW     share
====================================================  =========  =====  =====
registers with an enable, clock in most cycles        1624       8.346  37.6%
registers without an enable, clock in most cycles     944        3.981  18.0%
registers with an enable, clock gated most cycles     159        0.198  0.9%
registers without an enable, clock gated most cycles  2603       0.906  4.1%
clock tree buffers under the ports                    383        3.199  14.4%
clock tree buffers under the RTL stall gates          235        2.924  13.2%
clock tree buffers under the other RTL gates          1024       1.063  4.8%
clock tree buffers under the power recovery gates     0          0.000  0.0%
clock gates                                           48         0.148  0.7%
memories                                              8          0.088  0.4%
logic and other cells                                 73299      1.319  6.0%
====================================================  =========  =====  =====

Registers clocked in most cycles, by unit (fast-1)
--------------------------------------------------

=====================  ==============  =====  =======  =====
unit                   with an enable  mW     without  mW
=====================  ==============  =====  =======  =====
u_peak                 264             1.379  109      0.569
512x64 read registers  384             1.899  0        0.000
u_registers            269             1.510  44       0.248
u_sequencer            282             1.442  9        0.049
u_lane_array           0               0.000  448      1.447
u_wipeoff              2               0.009  175      0.882
u_replay               18              0.085  128      0.622
u_interp               118             0.629  1        0.006
u_capture              95              0.414  18       0.090
u_regport              91              0.484  3        0.017
u_surface              67              0.318  7        0.040
code read registers    32              0.167  0        0.000
u_core_reset_sync      0               0.000  2        0.011
top                    2               0.011  0        0.000
=====================  ==============  =====  =======  =====

Registers and tree buffers by clock gate (fast-1)
-------------------------------------------------

============================================  =======================  =============  =========  =====  ============  =====
gate                                          kind                     clocks passed  registers  mW     tree buffers  mW
============================================  =======================  =============  =========  =====  ============  =====
core_clk                                      clock port core_clk      1              962        4.994  359           3.096
u_peak.u_search_gate                          RTL stall gate           1.0000         373        1.948  67            1.013
u_sequencer.u_pass_gate                       RTL stall gate           1.0000         269        1.348  61            0.867
u_interp.u_interp_gate                        RTL stall gate           1.0000         119        0.635  28            0.319
u_replay.u_run_gate                           RTL stall gate           1.0000         97         0.549  31            0.268
u_wipeoff.u_run_gate                          RTL stall gate           1.0000         97         0.568  27            0.242
u_surface.u_fft_gate                          RTL gate with an enable  0.0307         1790       0.583  508           0.107
u_surface.u_surface_gate                      RTL stall gate           1.0000         61         0.295  15            0.186
u_wipeoff.u_carrier_gate                      RTL gate with an enable  0.5139         80         0.324  22            0.109
host_clk                                      clock port host_clk      1              144        0.285  24            0.103
u_replay.u_phase_gate                         RTL gate with an enable  0.5139         49         0.157  23            0.098
u_lane_array.g_lane[9].u_lane.u_acc_gate      RTL gate with an enable  0.5139         32         0.105  12            0.056
u_lane_array.g_lane[10].u_lane.u_acc_gate     RTL gate with an enable  0.5139         32         0.103  16            0.056
u_lane_array.g_lane[12].u_lane.u_acc_gate     RTL gate with an enable  0.5139         32         0.103  16            0.056
u_lane_array.g_lane[2].u_lane.u_acc_gate      RTL gate with an enable  0.5139         32         0.103  15            0.054
u_lane_array.g_lane[1].u_lane.u_acc_gate      RTL gate with an enable  0.5139         32         0.103  15            0.055
u_lane_array.g_lane[13].u_lane.u_acc_gate     RTL gate with an enable  0.5139         32         0.104  14            0.053
u_lane_array.g_lane[8].u_lane.u_acc_gate      RTL gate with an enable  0.5139         32         0.103  13            0.052
u_lane_array.g_lane[7].u_lane.u_acc_gate      RTL gate with an enable  0.5139         32         0.107  14            0.048
u_lane_array.g_lane[6].u_lane.u_acc_gate      RTL gate with an enable  0.5139         32         0.103  11            0.051
u_lane_array.g_lane[11].u_lane.u_acc_gate     RTL gate with an enable  0.5139         32         0.103  15            0.051
u_lane_array.g_lane[5].u_lane.u_acc_gate      RTL gate with an enable  0.5139         32         0.104  8             0.043
u_lane_array.g_lane[0].u_lane.u_acc_gate      RTL gate with an enable  0.5139         32         0.101  13            0.044
u_lane_array.g_lane[3].u_lane.u_acc_gate      RTL gate with an enable  0.5139         32         0.103  8             0.038
u_lane_array.g_lane[4].u_lane.u_acc_gate      RTL gate with an enable  0.5139         32         0.103  8             0.038
u_surface.u_fft_control_gate                  RTL stall gate           1.0000         13         0.063  6             0.028
u_replay.u_word_gate                          RTL gate with an enable  0.0642         64         0.044  16            0.009
u_lane_array.g_lane[7].u_lane.u_unload_gate   RTL gate with an enable  0.0301         32         0.013  14            0.004
u_lane_array.g_lane[2].u_lane.u_unload_gate   RTL gate with an enable  0.0301         32         0.014  15            0.003
u_lane_array.g_lane[8].u_lane.u_unload_gate   RTL gate with an enable  0.0301         32         0.013  15            0.003
u_lane_array.g_lane[3].u_lane.u_unload_gate   RTL gate with an enable  0.0301         32         0.012  11            0.003
u_lane_array.g_lane[1].u_lane.u_unload_gate   RTL gate with an enable  0.0301         32         0.011  13            0.003
u_lane_array.g_lane[5].u_lane.u_unload_gate   RTL gate with an enable  0.0301         32         0.012  12            0.003
u_lane_array.g_lane[9].u_lane.u_unload_gate   RTL gate with an enable  0.0301         32         0.012  12            0.003
u_lane_array.g_lane[6].u_lane.u_unload_gate   RTL gate with an enable  0.0301         32         0.011  12            0.003
u_lane_array.g_lane[11].u_lane.u_unload_gate  RTL gate with an enable  0.0301         32         0.011  15            0.003
u_lane_array.g_lane[12].u_lane.u_unload_gate  RTL gate with an enable  0.0301         32         0.010  17            0.003
u_lane_array.g_lane[10].u_lane.u_unload_gate  RTL gate with an enable  0.0301         32         0.011  16            0.003
u_lane_array.g_lane[4].u_lane.u_unload_gate   RTL gate with an enable  0.0301         32         0.011  11            0.003
u_lane_array.g_lane[13].u_lane.u_unload_gate  RTL gate with an enable  0.0301         32         0.009  15            0.003
u_lane_array.g_lane[0].u_lane.u_unload_gate   RTL gate with an enable  0.0301         32         0.010  6             0.003
u_wipeoff.u_pending_gate                      RTL gate with an enable  0.0001         118        0.008  29            0.000
u_wipeoff.u_rate_gate                         RTL gate with an enable  0.0001         36         0.006  15            0.000
u_replay.g_code_gate[3].u_gate                RTL gate with an enable  0.0081         16         0.004  4             0.000
u_replay.g_code_gate[0].u_gate                RTL gate with an enable  0.0081         16         0.004  6             0.000
u_replay.g_code_gate[2].u_gate                RTL gate with an enable  0.0081         16         0.003  6             0.000
u_lane_array.u_unload_gate                    RTL gate with an enable  0.0301         13         0.003  5             0.001
u_replay.u_pending_gate                       RTL gate with an enable  0.0001         61         0.002  16            0.000
u_replay.g_code_gate[1].u_gate                RTL gate with an enable  0.0081         16         0.002  4             0.000
u_replay.u_rate_gate                          RTL gate with an enable  0.0001         24         0.001  8             0.000
============================================  =======================  =============  =========  =====  ============  =====

Register groups to gate (fast-1)
--------------------------------

====================================  =========  =====  ================  ===================  ================================================  ===================
group                                 registers  mW     clocks per cycle  clock from           enable                                            enable duty at most
====================================  =========  =====  ================  ===================  ================================================  ===================
u_registers configuration             227        1.282  1.000             clock port core_clk  creq & creq_write                                 0.00034
u_registers request address and data  36         0.194  1.000             clock port core_clk  creq                                              0.00034
u_sequencer configuration copy        208        1.042  1.000             RTL stall gate       start & ~stall                                    0.00000
u_sequencer pass steps                45         0.223  1.000             RTL stall gate       (start | pass_start) & ~stall                     0.00006
u_peak slot maximum and power sum     61         0.309  1.000             RTL stall gate       (start | power_search) & ~stall                   0.02409
u_peak neighbours                     144        0.769  1.000             RTL stall gate       power_cross & ~stall                              0.00005
u_peak update maximum                 39         0.201  1.000             RTL stall gate       state == COMPARE & ~stall                         0.00016
u_interp divider                      61         0.324  1.000             RTL stall gate       state is SETUP or DIVIDE, & ~stall                0.00005
u_interp results                      50         0.265  1.000             RTL stall gate       start | state == FINISH, & ~stall                 0.00005
u_surface write register              43         0.202  1.000             RTL stall gate       unload_valid & ~stall                             0.02810
u_capture word                        64         0.274  1.000             clock port core_clk  accept                                            0.02044
u_capture count                       15         0.066  1.000             clock port core_clk  strobe_q                                          0.02044
u_capture write address               11         0.048  1.000             clock port core_clk  accept & byte_lane == 7                           0.00256
u_regport request (core)              49         0.253  1.000             clock port core_clk  take                                              0.00034
u_regport answer (core)               33         0.181  1.000             clock port core_clk  pending & cack                                    0.00074
u_regport hold (host)                 49         0.097  0.382             clock port host_clk  accept & ready_seen                               0.00543
512x64 read registers                 384        1.899  1.000             clock port core_clk  first cycle without stall after a read (lever 4)  0.00706
code read registers                   32         0.167  1.000             clock port core_clk  first cycle without stall after a read (lever 4)  0.01618
====================================  =========  =====  ================  ===================  ================================================  ===================

What the split shows
--------------------

- Registers that hold their value and clock pins that toggle in every cycle
  are most of the power: the registers clocked in most cycles draw 12.33 mW
  (56%), 8.35 mW of it in the 1,624 that have an enable of their own, and the
  tree's buffers 7.19 mW (32%), 6.12 mW of it under the clock ports and the
  RTL's stall gates. Logic draws 1.32 mW, the eight memories 0.09 mW and the
  48 RTL gates 0.15 mW.
- The seven stall gates pass every clock of the workload (1.0000), since it
  requests no stall; the registers and tree behind them draw as if they were
  on the free clock. The other RTL gates work: the FFT's passes 3.1% of the
  clocks, and its 1,790 registers draw 0.58 mW.
- The groups to gate draw 7.80 mW between them (5.73 mW in the 16 groups
  of lever 1, 2.07 mW in the read registers), and every enable among them is on
  in at most 2.8% of the cycles, most in well under 0.1%.

Groups to gate and registers to change
--------------------------------------

The record names these for the power recovery, in the order of the table
above; each new gate has ``scan_en`` on its test enable.

- Lever 1, clock gates in front of the groups that share an enable: the
  configuration (227) and the request's address and data (36) of
  ``u_registers``; the configuration copy (208) and the pass steps (45) of
  ``u_sequencer``; the slot maximum with the power sum (61), the neighbours
  (144) and the update maximum (39) of ``u_peak``; the divider (61) and the
  results (50) of ``u_interp``; the write register of ``u_surface`` (43); the
  word (64), count (15) and write address (11) of ``u_capture``; the request
  (49) and answer (33) on the core side of ``u_regport`` and its hold
  registers on the host side (49). The stalled groups (``u_sequencer``,
  ``u_peak``, ``u_interp``, ``u_surface``) have their region's ``~stall`` in
  the gate's enable. That is 16 gates for 1,135 registers.
- Lever 4, registers that load in every cycle without need: the 384 read
  registers of the 512x64 memories and the 32 of the code memories, whose
  enable is ``~hold``; they need to load only in the first cycle without hold
  after a read, which the workload has in 0.7% (surface) and 1.6% (sample,
  code) of the cycles.
- Left as they are: ``lfsr`` (16) and ``cycle_count`` (13), whose enables are
  on through the update; the registers without an enable of ``u_lane_array``
  (448, behind their gate at 51%), ``u_wipeoff`` (175) and ``u_replay``
  (128), which run with the update, and the pipeline of ``u_peak`` (109); the
  small groups (the status bits, ``replay_select``, the surface host address)
  and the host side's pin registers and answer. Levers 1 and 4 above are
  expected to be enough for the target (see the power recovery section of the
  plan).

Where the plan's split was wrong
--------------------------------

The plan took its split from release 1.0's table. Measured on 3.0:

- Registers that the plan counted with the free clock sit behind the RTL's
  stall gates: of the 1,624 registers with an enable that clock in most
  cycles, 735 take a stall gate's clock (``u_peak``, ``u_sequencer``,
  ``u_interp``, ``u_surface``). Their gates pass every clock of the workload,
  so the plan's figure for them holds, but a new gate must keep their freeze
  (review item P1).
- The lever-1 pool held the 32 code read registers, whose enable
  ``~(replay_owns & stall_replay)`` is on through the workload, and ``lfsr``
  and ``cycle_count``, enabled through the update (review item P3); here the
  code read registers go with the 512x64 read registers to lever 4.
- ``u_regport``: of its registers with an enable, 91 are on the core clock
  (0.48 mW); the host side's 142 registers draw 0.28 mW in all (host clock
  50 MHz). The plan had all 179 on the host clock.
- The tree draws 7.19 mW in its buffers, 14.4% of it under the clock ports
  and 13.2% under the stall gates, against the plan's 7.04 mW with about
  2.5 mW under the stall gates: the stall gates' share is 2.92 mW.
- The 448 lane accumulators are behind their own gate, which passes 51% of
  the clocks (the update's share of the workload), not every clock.
