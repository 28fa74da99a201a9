First synthesis and the lane count
==================================

The first synthesis of the whole design ran at commit 226ee74 with three lanes, at the slow corner
with the functional constraints, RVT and LVT cells, and every register kept by name. Synthesis
estimated the 1.0 ns clock as missed by 4 ps before layout.

The count was far above the plan's 48,000 cell instances. Most of the excess is registers: each
kept flip-flop costs the flop, an inverter (the kit's flops give QN only) and often an AO32 that
holds its value, so 23,000 to 28,000 registers make up about 70,000 instances. The cell area is
less inflated, because most of these cells are small: about 12,300 um2 of cells against the plan's
9,500.

The plan sets ``N_LANES`` to the value whose count comes nearest 48,000, so the lane count was set
to two (commit b18639a). With two lanes the lookup rotation bounds a hit at five cycles.

================= ============= ============ ============================= ========================
Lanes              Cells         Registers    Area with macros (um2)        Commit
================= ============= ============ ============================= ========================
3                  104,590       28,222       37,755                        226ee74
2                  86,882        23,097       34,949                        b18639a
================= ============= ============ ============================= ========================

Registers by unit, three lanes (combinational cells are not attributed after flattening):

=========== ========= ======================
Unit        Registers Plan (cells, estimate)
=========== ========= ======================
u_lane_k    4,926     7,000 each
u_cache     4,784     13,000
u_seq       2,730     3,000
u_pyramid   1,923     3,000
u_mask      1,290     1,500
u_prop      876       1,500
u_axi       781       4,000
u_regs      559       1,500
u_sched     497       1,500
=========== ========= ======================

The lanes were later relieved of their 640-bit write padding, which saved about 650 registers a
lane. Synthesis with inferred clock gates was tried later (``clock_gating.rst``) and not adopted. Smaller
descriptor buffers were not tried. The count stays a miss against the plan and is listed as
pending.
