Run gated-23: hold repair without the kit's delay cells
=======================================================

gated-23 is final-13's flow with the run-time exception for HB2xp67, HB3xp67 and HB4xp67 taken
out, so that hold repair uses only what the technology set-up allows. The set-up's dont-use list
bars these cells with every ``*xp*`` cell of the kit, and final-13 holds 2,557 of them (1,545
HB2xp67, 703 HB3xp67, 309 HB4xp67, counted by the layout check's new dont-use rule). The RTL is
release 1.1's (fc832d1) and the flow that of 2018230 without its hold reserve (``fc832d1+``).
Its sign-off figures come from ``signoff run --only power,slack,goals`` (run so-gated-23).

Hold cells
----------

=============================== ============ ============
Hold cells by cause             final-13     gated-23
=============================== ============ ============
memory pins                     2,000        3,619
shift paths                     1,519        1,742
functional paths                1,199        1,560
port paths                      417          920
total                           5,135        7,841
placed cells                    83,970       86,812
=============================== ============ ============

The memory pins take most of the growth. At the tree, 1,657 of the 2,252 memory input pins were
under the 15 ps hold margin, short of 31,325 ps together, about 2,240 BUFx2 of 14 ps at the fast
corner, where the delay cells give 20 to 35 ps each. A trial that hung each memory's clock pin
one buffer higher in the tree, on the net above its own leaf buffer, did not move them earlier:
the upper nets are long and shared, and the shortfall grew to 32,923 ps. It was not pursued.

Setup
-----

Sign-off read +32.0 ps of setup at SS, against the 40 ps goal, and +12.2 ps of hold and 151.15
mW of power, both within their goals. The worst paths run from ``m_axi_arready`` to the enables of
four clock gates (``clockgate$_1004`` and three more)::

    m_axi_arready (in)          0.9224
    input12302/Y (BUFx2)        0.9523
    _082335_/Y (OR2x6)          0.9896
    hold23240/Y (BUFx4)         1.0477     routed ECO
    hold19038/Y (BUFx2)         1.0817     clock tree stage
    _082336_/Y (INVx2)          1.0926
    _099850_/Y (AND2x2)         1.1279
    clockgate$_1004/ENA         1.1287     slack +32.0 ps

The two hold buffers serve three AR slice flops behind the inverter (``ready_q``, ``main_valid``,
``skid_valid``, hold +24.4 to +39.7 ps at FF on the router's extraction), while the clock-gate
enables behind the same inverter hold +70 ps without them. On final-13, hold repair had sized the
port buffer ``input12302`` to an HB2xp67 instead, and the router's extraction reads +83.4 ps on
these enables. Hold repair had no setup margin at the tree and global-route stages, and the
routed ECO's setup margin is 5 ps.

Fix
---

Hold repair of the gated build now keeps ``hold_setup_reserve`` (40 ps, the setup goal) above each
stage's setup margin (``gated_hold_options`` in ``flow/gated.tcl``), so that it pads the branches
that need hold and leaves the shared stems of late paths alone. final-14 is the first layout with
it (``runs/signoff_13.rst``).

Not checked on gated-23: the rest of sign-off, the own checks other than the layout check, and
the slack correlation.
