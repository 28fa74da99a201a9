Clock gating baseline: release 1.0 figures
==========================================

Release 1.0 of ``bgs_top`` gates four clocks, those of the two lanes, the mask writer and the
pyramid builder, through ``bgs_clock_gate``. Every other register with an enable keeps its value
through a hold gate (mostly an AO32) that feeds its output back, and an inverter, because the
kit's flops give QN only. Release 1.1 replaces the hold gates of every enable group of at least
8 bits by an inserted clock gate (ICGx1). This record gives the release 1.0 figures that this
change moves and derives what it can save, so that the gated layout can be compared with them.

The figures come from these runs:

- signoff-10, the release run of layout final-12 on commit ea41112: its power report, the power
  of every instance, its grouping of the instances into clock and sequential cells, and the
  activity of the workload that the power was computed from;
- ``final.def`` of final-12, which signoff-10 rebuilt byte for byte;
- the synthesis of final-12 (no inserted gates, the netlist that signoff-10 rebuilt);
- two synthesis runs with clock gating turned on, s2 (gates on enable groups of at least 2 bits)
  and s8 (at least 8 bits, the release 1.1 setting), of the RTL of commit 8ee8881. ``rtl/`` is the
  same at ea41112 and 8ee8881, so all runs here share the frozen RTL. s2 and s8 were made with the
  synthesis script of commit 437028d, whose last word is the gating threshold (2 and 8), and
  s8's netlist equals that of ``make CLOCK_GATE_BITS=8 synth``.
  Each run wrote its netlist, its log and a register record with one line a register bit that
  names the clock gate it sits behind.

The power figures are estimates: the memories have typical views only, their power is the
specification's figure added to what their Liberty gives, and the activity comes from a
simulation without cell delays, so glitch power is left out.

Power by class
--------------

The classes are sign-off's own (signoff-10, final-12, ea41112). Clock cells are the 1,864 clock
buffers and the four release 1.0 gates, sequential cells are the 23,459 flops, the memories are
the 19 macros, and the rest is combinational. Leakage is part of each class's total, and its own
sum is given in the last column.

================ ========= ============= ============== ============ ===========
Class            Cells     Internal (mW) Switching (mW) Total (mW)   Leakage (mW)
================ ========= ============= ============== ============ ===========
Memories         19        51.189        0.901          121.139      2.449
Sequential       23,459    25.510        0.371          25.889       0.007
Clock            1,868     4.477         8.180          12.660       0.003
Combinational    84,018    1.129         3.056          4.203        0.018
Total            109,364   82.305        12.508         163.891      2.478
================ ========= ============= ============== ============ ===========

The memories' total holds 54.539 mW from their Liberty models and 66.600 mW from the
specification's figures (4 mW for each of the 15 macros of 256x128, 2.5 mW for each of the two of
256x64 and 0.8 mW for each of the two of 64x21). Sign-off adds the latter to the class figure
only, so the instance table sums to 97.291 mW and the report to 163.891 mW. With the 66.600 mW
added, every class total, the internal, switching and leakage sums and ``power_mw`` agree with
the report to better than 1e-12 mW, which is rounding. The combinational count leaves out the
1,073,633 fill cells and 5,315 tap cells, which draw nothing. The 109,364 cells are
signoff-10's 109,345 placed cells and the 19 memories.

Outside the memories the block draws 42.75 mW, and 38.55 mW of it is clock and flops. A flop
whose output never toggled in the workload (7,150 of them) draws 1.168 uW, while the mean over
all flops is 1.104 uW, so the flops' power is almost all clock-pin power. The mean is lower
because the flops behind the four release 1.0 gates see fewer clock edges.

Power by unit
-------------

Each instance is assigned to the first level of its name (``u_cache.u_bank_0.g_256x128.u_macro``
to ``u_cache``). Instances without a level are assigned by their name's prefix: ``clkbuf*`` (the
clock tree), ``rebuffer*``, ``remap*`` and ``load_slew*`` (setup, slew and capacitance repair),
``hold*`` (hold repair), ``input*`` and ``output*`` (port buffers), ``scan_en_*`` (the scan
enable tree). Synthesis flattens the design and names its combinational cells by number
(``_098820_``), so their unit is not in the name, and they form a row of their own. The units
therefore hold their registers, their memories and the release 1.0 gates only. The memories
include the specification's figure of each macro.

======================= ========== ============= ============== =========== ==========
Unit or prefix          Cells      Memories (mW) Registers (mW) Other (mW)  Total (mW)
======================= ========== ============= ============== =========== ==========
``u_cache``             4,984      62.71         6.17           0.00        68.88
``u_pyramid``           1,971      34.15         1.90           0.00        36.05
``u_prop``              916        13.64         1.10           0.00        14.74
``clkbuf*``             1,864                                   12.65       12.65
``u_sched``             518        10.64         0.61           0.00        11.26
``u_seq``               3,973                    4.46                       4.46
``u_lane_0``            4,313                    4.37           0.00        4.37
``u_lane_1``            4,312                    4.36           0.00        4.37
``rebuffer*``           7,118                                   1.97        1.97
numbered cells          64,488                                  1.83        1.83
``u_mask``              1,284                    1.34           0.00        1.34
``u_axi``               782                      0.97                       0.97
``u_regs``              559                      0.60                       0.60
``hold*``               10,378                                  0.28        0.28
``remap*``              679                                     0.06        0.06
``load_slew*``          81                                      0.03        0.03
``input*``, ``output*`` 483                                     0.04        0.04
``scan_en_*``           653                                     0.00        0.00
reset synchronizers     8                        0.00           0.00        0.00
and multiplexers
Total                   109,364    121.14        25.89          16.86       163.89
======================= ========== ============= ============== =========== ==========

The rows sum to ``power_mw`` of signoff-10 (163.891 mW) to better than 1e-12 mW. Fill and tap
cells are left out of the table.

Registers by enable group
-------------------------

The synthesis runs put a limited number of bits behind one inserted gate: at most 6 in s2 and at
most 8 in s8, so a wide enable group gets several gates. The enable groups below are therefore
counted from the netlist, as the inserted gates that share one enable net and one clock net, and
their widths are the bits that the register record puts behind those gates. The four gates
``u_*.u_clock_gate.u_icg`` of release 1.0 are counted apart. Inserted gates below them have the
release 1.0 gate's output as their clock, so they belong to their own groups.

Width of the enable groups that got gates in s2, and the gates that s2 and s8 gave them:

============ ======= ======== ========== ==========
Group width  Groups  Bits     Gates, s2  Gates, s8
============ ======= ======== ========== ==========
2 to 3       0       0        0          none
4 to 7       78      344      80         none
8 to 15      10      96       20         18
16 to 31     31      619      112        81
32 to 63     50      2,225    398        285
64 to 127    47      3,985    693        504
128 and up   31      6,744    1,140      852
Total        247     14,013   2,443      1,740
============ ======= ======== ========== ==========

Bits and gates at each threshold, from the s2 groups. s8 gated exactly the groups that the table
gives for 8 bits (169 groups, 13,669 bits), with 1,740 gates.

=========== ======== ======== ============================= ==================================
Threshold   Groups   Bits     Gates, at most 6 bits a gate  Gates, at most 8 bits a gate
=========== ======== ======== ============================= ==================================
2           247      14,013   2,443 (s2)                    not built
4           247      14,013   2,443                         not built
8           169      13,669   2,363                         1,740 (s8)
16          159      13,573   2,343                         1,722
32          128      12,954   2,231                         1,641
=========== ======== ======== ============================= ==================================

Bits behind one gate: in s2, 1,867 gates hold 6 bits, 509 hold 5, 65 hold 4 and 2 hold 3. In
s8, 1,525 gates hold 8 bits, 196 hold 7 and 19 hold 4 to 6. The gate count at 8 bits is
therefore set by how many bits synthesis puts behind a gate, and hardly by the threshold. Note
that 1,740 gates are about twice the 882 inserted gates of the 16-bit trial
(``runs/clock_gating.rst``, on older RTL), so the gated layout will carry about twice as many
gated branches as that trial did.

The widest groups are the lanes' tile buffers behind their release 1.0 gates (four groups of 800
bits, ``buffer_child`` and ``buffer_luma`` of each buffer), the eight lines of the fill buffer
(137 bits each) and the miss table's ``entry_line`` and ``entry_victim``, which s8 gates.

Registers without an inserted gate in s2 (23,459 registers in all, 14,013 behind an inserted gate):

===================================== ======= =================================================
Registers                             Bits    Why there is no gate
===================================== ======= =================================================
Behind a release 1.0 gate alone       342     182 have no enable, 160 have one; the release 1.0
                                              gate is their only gate (lanes 90 each, pyramid
                                              162)
No enable                             5,904   Loaded in every cycle, so there is nothing to
                                              gate (5,498 plain, 406 with a synchronous reset)
Enable and synchronous reset          1,649   None got a gate in s2 or s8, and the synthesis
                                              log does not count them among the bits left
                                              ungated. Among them are ``u_regs.u_file.base``
                                              (288), ``u_prop.collect`` (240), the cache's
                                              ``valid`` and ``dirty`` (128 each) and ``lru``
                                              (64)
Enable without reset                  1,551   The log gives 176 bits in sets too small for a
                                              gate and 720 with a late or untimed enable. The
                                              other 655 are not explained by the log. Among
                                              the 1,551 are ``u_prop.drain`` (240),
                                              ``u_prop.word`` and ``u_sched.bits`` (128 each)
                                              and eight 40-bit address registers
===================================== ======= =================================================

No group of 2 or 3 bits got a gate in s2, although its threshold allowed one. In s8 the log gives
520 bits in small sets (the 176 and the 344 of the groups of 4 to 7 bits) and the same 720 with a
late or untimed enable. Which registers make up the 720, and why the other bits with an enable
get no gate, could not be told from the runs' reports. Because the enables of registers with a
synchronous reset must include the reset term, that class is the next one to look at.

Cells of the two netlists:

===================== ================== ================ ================ =============
Cells                 final-12 synthesis s8               s8 change        s2
===================== ================== ================ ================ =============
Flops                 23,459             23,459           0                23,459
AO32                  16,150             6,334            -9,816           5,918
Inverters             21,458             13,526           -7,932           13,192
Clock gates (ICGx1)   4                  1,744            +1,740           2,447
Other cells           28,139             23,696           -4,443           23,522
Memories              19                 19               0                19
Total                 89,229             68,778           -20,451 (-22.9%) 68,557
Area (um2)            35,478.4           33,856.5         -1,621.9 (-4.6%) 33,970.1
===================== ================== ================ ================ =============

For each of the 13,669 bits that s8 gates, synthesis drops 0.72 AO32, 0.58 inverters and 0.33
other cells, and adds 0.13 clock gates. The area is synthesis's own estimate before layout.

Hold buffers by cause
---------------------

``scripts/count_buffers.py`` reads a routed DEF, follows each hold buffer's chain to where it
ends and counts the buffers by cause. ``make hold-buffers`` runs it on the final layout and
writes ``build/flow/reports/hold_buffers.csv``. A chain is followed through further hold buffers
and through any other buffer or inverter, because these pass the path on. This matters at the
memories: most hold buffers in front of a memory input sit before the inverter at the QN of the
flop that drives it. The chain's ends give the cause:

- shift, where it ends at the SI pin of a scan flop;
- memory, where it ends at a pin of a memory macro;
- port, where it ends at an output port, or where its start, traced back through buffers and
  inverters, is an input port;
- functional, where it ends at any other pin (D pins of flops and other cell inputs).

Where a buffer's ends have more than one cause, the first of port, memory, functional and shift
wins. A buffer therefore counts as shift only if every end of it is an SI pin, so the shift
count is what a better stitch order can remove at most, and the buffers of mixed ends are listed
apart.

Output on final-12 (signoff-10, ea41112), in 6 s:

.. code-block:: text

   hold buffers by cause                            count   share
     port                                             296    2.9%
     memory                                         2,953   28.5%
     functional                                     1,214   11.7%
     shift                                          5,915   57.0%
     total                                         10,378

   ends of more than one cause                      count
     memory and functional                            638
     port and functional                              276
     functional and shift                             142
     memory and shift                                  32
     port and shift                                    20
     memory and functional and shift                   11
     total                                          1,119

   other inserted cells                             count  buffers, inverters, other
     clock tree (clkbuf*)                           1,864  1,864, 0, 0
     setup repair (rebuffer*)                       7,118  4,533, 2,585, 0
     setup repair (remap*)                            679  0, 79, 600
     slew and capacitance repair (load_slew*)          81  81, 0, 0
     scan enable tree (scan_en_*)                     653  653, 0, 0
     port buffers (input*)                            205  205, 0, 0
     port buffers (output*)                           278  278, 0, 0

No chain of final-12 ends at an output port. Every hold buffer counted as port starts at an
input port, and 20 of them end at the SI pin that a scan input feeds. 6,120 hold buffers have an SI pin among their ends, so the
shift share lies between 5,915 and 6,120. The stage databases of final-12 hold 7,961 hold buffers
after the clock tree, 10,362 after global route, 10,374 after the routed ECO and 10,378 after the
shift ECO.

The script was seen to fail on bad input, each time with exit status 1 and no table:

.. code-block:: text

   count_buffers: file ends inside NETS after line 2257663
   count_buffers: no COMPONENTS section
   count_buffers: line 1292590: malformed connection in net _000001_
   count_buffers: [Errno 2] No such file or directory: 'build/none.def'

on the first 150,000,000 bytes of final-12's ``final.def`` (3,702,814 lines in all), on a DEF
without a component section, on ``final.def`` with a third word in one connection, and on a
missing file. ``make hold-buffers`` was run once, on a build folder that links final-12's
``final.def`` and with its database taken as up to date (``make -o``), so that no layout stage
ran. It printed the table above.

What gating can save
--------------------

Behind a closed gate, a flop's clock pin and its share of the leaf clock net stop toggling. For
the 13,669 flops that s8 gates, signoff-10 gives:

=================================================================== ============ ==========
Figure (signoff-10, final-12, ea41112)                              Power (mW)   Kind
=================================================================== ============ ==========
Power of the 13,669 flops, almost all clock-pin power               13.75        measured
Their share of the leaf clock nets' switching                       3.67         split
Saving with every gate closed in every cycle                        17.41        bound
Saving if the gates open only when a register's output changes      16.8         bound
=================================================================== ============ ==========

The leaf share splits each clock buffer's switching power equally among the pins that it drives.
The second bound takes, for each group, the cycles in which its busiest bit changed in the
workload. A gate must open at least then, which averages 3.3% of the cycles per bit. The enables
themselves were not measured, and a register is often enabled with unchanged data, so the real
saving lies below both bounds.

The costs, per inserted gate and open fraction ``o`` (the share of cycles that a gate is open):

- the gate's own clock pin toggles in every cycle. The four release 1.0 gates draw 0.46 uW
  (mask writer, open 3.8%), 0.88 uW (pyramid, 48%) and 1.0 uW (lanes, 68%), so an inserted gate is
  taken at 0.44 + 0.8 o uW, which is 0.77 + 1.39 o mW for 1,740 gates;
- the clock tree grows. The trial added 1.04 clock buffers for each inserted gate with all gates
  and 1.53 with gates of 16 bits and up, so 1,740 gates take 1,800 to 2,700 more, about 2,200.
  A clock buffer of final-12 draws 2.4 uW of internal power at the full clock rate. These
  buffers are taken to lie behind the gates, so they cost 5.3 o mW;
- hold repair grows. The trial added 5,800 to 6,800 hold buffers, and a hold buffer of final-12
  draws 0.027 uW on average, so about 0.2 mW;
- against these, 9,816 AO32 and 7,932 inverters fewer save 0.13 and 0.37 mW, at the mean power
  of those cells in final-12.

The enables' activity was not measured. As an estimate, the inserted gates are taken to be open
half the time (``o`` = 0.5), within the 3.8% to 68% of the release 1.0 gates:

============================================= ==============
Term (estimate, o = 0.5)                      Power (mW)
============================================= ==============
Flops and leaf nets behind closed gates       -8.71
Fewer AO32 and inverters                      -0.50
Clock pins of 1,740 inserted gates            +1.46
About 2,200 more clock buffers                +2.64
About 6,000 more hold buffers                 +0.16
Net                                           -4.95
============================================= ==============

The estimate is a saving of about 5 mW, 3.0% of the block's 163.9 mW and 11.6% of the 42.75 mW
outside the memories. The saving falls to zero when the gates are open about 70% of the time,
and it can reach about 16 mW if they open only when data changes.

What the cell-count trial lost in layout (``runs/clock_gating.rst``, RTL of 018edf9, flow of
8cb8b0a, its own count of hold buffers):

=================================== ============= ================== =====================
Figure                              Without gates All gates (2,433)  Gates of 16 bits up
                                                                     (882)
=================================== ============= ================== =====================
Cells from synthesis                89,077        69,120 (-19,957)   68,761 (-20,316)
Clock buffers, core and APB         1,176         3,703 (+2,527)     2,523 (+1,347)
Hold buffers                        8,690         14,499 (+5,809)    15,507 (+6,817)
of them on scan-input paths         4,891         9,375 (+4,484)     8,991 (+4,100)
Final cells without fill and taps   106,810       94,356 (-12,454)   93,883 (-12,927)
=================================== ============= ================== =====================

The trial's gate counts leave out the four release 1.0 gates. Clock and hold buffers took back
about 7,400 to 7,500 of the 20,000 cells that synthesis saved, and 60% to 77% of the extra hold
buffers were on scan-input paths.

Not run or not checked
----------------------

- No gated netlist was placed or routed here, and sign-off was not run. The costs of the clock
  tree and of hold repair are the trial's, scaled, and are estimates.
- The enables' activity was not measured. The closed fraction and the whole saving are
  estimates, within the two bounds above.
- The reasons why 2,304 bits with an enable (1,649 with a synchronous reset, 655 without) got no
  gate in s2 are not in the synthesis log.
- The trial's hold buffers were counted by another method than ``scripts/count_buffers.py``,
  whose figures on final-12 are the ones to compare a gated layout with. The trial's databases
  were not kept, so they could not be counted again.
- The leaf-net share is a rule of thumb (an equal split by pin), not a measured figure.
