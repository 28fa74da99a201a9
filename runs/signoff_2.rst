Second full sign-off (signoff-2)
================================

``make signoff SIGNOFF_ARGS=--record`` ran the whole sign-off once more, on layout final-4 (commit
19a1a7d: the kept reset bypass, the listed crossings and constants, the shift-mode hold stage and
the tag arrays' own grid). It took 84 minutes on 4 jobs. 26 checks passed and two failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2056 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
   FAIL  ir           1 of 2 items passed, 3670 s
           fail drop/VSS: 3.1516 % (at most 3), 22.1 mV at u_cache.u_tag_0.g_64x21.u_macro (92.071, 120.72)
   SIGNOFF FAIL bgs_top (not signed off): 26 passed; failed: ir, electrical

=========================== ==================== ==================== ==========================
Figure                      signoff-1 (final-2)  signoff-2 (final-4)  Limit
=========================== ==================== ==================== ==========================
setup, func, SS             +55.7 ps             +59.6 ps             0
hold, worst of all modes    -5.5 ps (shift)      +11.2 ps (func, FF)  0
static IR drop, VDD / VSS   3.24% / 4.72%        under 3% / 3.15%     3%
power on the workload       164.8 mW             163.9 mW
clock skew, port skew       42 ps, 21 ps         41 ps, 21 ps
clock slew at the registers 26.5 ps              26.5 ps              60 ps
DRC                         0 beyond stock       0 beyond stock       0
router markers at sign-off  0                    0                    0
placed cells                109,625              106,382
lines, branches covered     99.8%, 99.8%         99.8%, 99.8%         90%
mutants, all and control    86.7%, 75.0%         86.7%, 75.0%         85%, 70%
=========================== ==================== ==================== ==========================

The structure, crossings and slack failures of signoff-1 are gone. The RTL change behind the
crossings fix (the kept reset bypass) also removed the 230 ps reset paths through the logic, and
synthesis gave 89,319 cells against 89,058.

electrical
----------

The kept reset bypass cells carry ``dont_touch``, and the resizer buffers no port that a kept cell
loads (RSZ-0085 in the placement log: "Input presetn can't be buffered due to dont-touch fanout
A2"). ``rst_n`` got a buffer from later repair, ``presetn`` did not. The placement stage now
releases the bypass cells while the ports get their buffers (commit 0850c44). On final-5, built
with that change, ``presetn`` and ``rst_n`` each meet a buffer first, and ``signoff run --only
electrical,slack,clocks,structure -D flow=flow5`` passed all four checks::

   PASS  electrical   13 of 13 items passed, 1220 s
   PASS  slack        36 of 36 items passed, 1223 s

ir
--

The tag arrays' own grid of wide M5 straps brought VSS from 4.72% to 3.15% and VDD under 3%. The
worst node is still at ``u_tag_0``; away from the tag arrays the worst drop was 12 mV (1.7%).
The current of each array still has to reach the M7 straps through the two core M6 straps that
cross it. A second attempt (run final-6) gave the tag grid M6 straps of its own every 1.2 um,
joined to M7. The grid generator then removed the M4-M5 vias where the two stacked arrays meet
(PDN-0195) and lengthened two straps to join cut-off parts, and the drop rose:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1262 s
           fail drop/VSS: 6.1779 % (at most 3), 43.2 mV at u_cache.u_tag_1.g_64x21.u_macro (92.071, 132.096)

That change was not committed. A third attempt (run final-7) halved the pitch of the core M6
straps from 10.24 to 5.12 um, so that four straps of each net cross every tag array. The static
drop then passed on both rails, at 1.62% worst (11.4 mV)::

   FAIL  ir           2 of 3 items passed, 1179 s
           fail pending/drop/VSS: nothing fails under the pending row bgs_top:ir:drop/VSS: remove the row

The denser M6 grid moved the routing, though, and two of the project's own checks failed on
final-7: 471 of the 500 worst setup endpoints (94.2%, limit 95%) were within 25 ps of their
estimate, and two scan-input hold endpoints that had kept their 10 ps margin after global route
came out at -2.25 ps and -0.80 ps after extraction, although the routed ECO's own extraction
had them at +5.9 ps or more::

   check_stage_margins:   u_cache.u_wb.victim_queue[6]$_DFFE_PP_/SI 26.25 ps at grt, -2.25 ps routed
   check_stage_margins:   u_axi.u_ar_slice.main_valid$_SDFFE_PP0P_/SI 27.56 ps at grt, -0.80 ps routed

The M6 pitch was therefore not committed either, and the drop stays open at 3.15% in
``signoff/pending``. The next step is to take the 5.12 um pitch together with a larger hold
margin for the routed ECO, and to check the slack correlation again on that run.
