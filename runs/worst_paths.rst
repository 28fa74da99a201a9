Worst paths and congestion of the final layout
==============================================

The paths below are the five worst of each kind in signoff-7, the whole sign-off of layout
final-11 (commit 43ec18e), read from its timing tables for the slow corner (SS, 0.63 V, 100 C,
maximum RC) and the fast corner (FF, minimum RC) with extracted parasitics and 5% derates. Every
path that touches a memory rests on the memories' typical-only timing views, so those slacks are
estimates.

The same paths lead on final-12 (signoff-9), the layout of the release, with the slacks below.
Its global route is final-11's, so the congestion section holds for it too.

============================================ ==================== ====================
Path                                         signoff-7 (final-11) signoff-9 (final-12)
============================================ ==================== ====================
Setup, ``m_axi_rvalid`` into                 +56.9 ps             +54.4 ps
``u_axi.u_r_slice.main_data[28]``
Setup, worst register to register (lane 1's  +79.3 ps             +79.3 ps
match stage)
Hold, ``u_cache.u_xbar.bank_wdata[979]`` to  +10.8 ps             +10.4 ps
bank 7 ``wd_in[83]``
Hold, worst of the block (bank 7 write data) +10.6 ps             +10.4 ps
Hold, ``m_axi_rdata[72]`` into               +21.3 ps             +22.6 ps
``u_axi.u_r_slice.main_data[75]``
Hold, ``presetn`` in shift                   +23.4 ps             +23.4 ps
Hold, worst register to port                 +55.0 ps             +53.7 ps
============================================ ==================== ====================

Setup, functional mode, SS
--------------------------

======= ================= ==========================================
Slack   Start             End
======= ================= ==========================================
+56.9   ``m_axi_rvalid``  ``u_axi.u_r_slice.main_data[28]`` D
+61.8   ``m_axi_rvalid``  ``u_axi.u_r_slice.skid_data[41]`` D
+63.2   ``m_axi_rvalid``  ``u_axi.u_r_slice.skid_data[27]`` D
+63.5   ``m_axi_rvalid``  ``u_axi.u_r_slice.skid_data[26]`` D
+63.9   ``m_axi_rvalid``  ``u_axi.u_r_slice.skid_data[58]`` D
======= ================= ==========================================

Slacks are in ps. All five start at the AXI read-valid input, whose budget leaves 450 ps of the
1.0 ns period inside the block, and end at the R channel's register slice. ``m_axi_rvalid`` steers
the load of every bit of the slice's main and skid registers, so it passes an input buffer, an
AO21, an OR2, three inverters and a buffer of 26 loads before the AO32 that holds each bit (287 ps
from the port to the D pin). The worst path also carries two hold buffers (55 ps) that the port
hold margin of the routed ECO put in front of the register, because the same register takes
``m_axi_rdata`` with a minimum input delay of 0. The worst register-to-register path is +79.3 ps,
inside lane 1's match stage.

Hold, functional mode, FF
-------------------------

======= ====================================== ==================================================
Slack   Start                                  End
======= ====================================== ==================================================
+10.6   ``u_cache.u_xbar.bank_wdata[998]``     ``u_cache.u_bank_7`` macro, ``wd_in[102]``
+10.8   ``u_cache.u_xbar.bank_wdata[1003]``    ``u_cache.u_bank_7`` macro, ``wd_in[107]``
+10.8   ``u_cache.u_xbar.bank_wdata[979]``     ``u_cache.u_bank_7`` macro, ``wd_in[83]``
+11.3   ``u_cache.u_xbar.bank_wdata[958]``     ``u_cache.u_bank_7`` macro, ``wd_in[62]``
+11.4   ``u_cache.u_xbar.bank_wdata[1001]``    ``u_cache.u_bank_7`` macro, ``wd_in[105]``
======= ====================================== ==================================================

The write data of the last state bank leave the crossbar's registers and reach the memory's pins
through four hold buffers and an inverter. The memory's typical view asks for 50 ps of hold, and
its clock pin sees the edge 37 ps after the launching register does, so the path needs about
90 ps of data delay. The routed ECO pads it up to its 10 ps margin and stops there, which is why
the five worst ends sit just above 10 ps.

Hold, shift mode, FF
--------------------

The five worst ends in shift are the same five memory write-data paths with the same slacks,
because the memories' clock and the crossbar's registers run on the same tree in both modes and
the scan flops' Liberty has no arc that the scan enable turns off. The worst hold of a port path
is +21.3 ps in both modes (``m_axi_rdata[72]`` into ``u_axi.u_r_slice.main_data[75]``), and
``presetn`` into the APB reset synchronizer has +23.4 ps in shift, against +6.3 ps in signoff-6
before the port margin. The worst register-to-port hold is +55.0 ps.

Congestion at global route
--------------------------

``make congestion`` reads the global route of final-11 (``grt.odb``, after the repair at global
route) and gives usage and overflow by layer. Overflow here counts tracks over the adjusted
capacity, which keeps 25% of each layer for the detailed router; no gcell is over its real
capacity. The window is the inside corner, x from 130 to 300 um and y from 60 um to the top.

=====  ===========  ===========  =========  ==============  ==================
Layer  Usage, die   Overflow,    Gcells     Usage, window   Overflow, window
                    die          over
=====  ===========  ===========  =========  ==============  ==================
M2     73.8%        93           55         77.3%           1
M3     65.9%        48           48         70.0%           1
M4     70.4%        75           39         73.7%           2
M5     51.2%        57           55         56.2%           2
M6     68.3%        801          586        71.9%           28
M7     56.7%        88           86         61.4%           0
=====  ===========  ===========  =========  ==============  ==================

.. image:: grt_corner.png
   :width: 480
   :alt: global-route load around the inside corner of final-11

Each block is one gcell (0.57 um), coloured by its most loaded layer that is not blocked: blue
under half of the adjusted capacity, green to yellow to red at full, magenta over it, and grey
where every layer is blocked (the notch, and the memories up to M4 together with the straps). The
inside corner itself is moderate. The load gathers in the band under the bank row left of the
corner, where the crossbar meets the lanes and the tag arrays, and along the bank row's right end.
M6 carries most of the overflow, because it is the horizontal layer that the long bank-to-lane and
fill wires take over the memories. The detailed router closed it with no marker beyond the 136 at
the ISP pins (``route_markers.rst``).

What to try next
----------------

- Move the port hold margin off the R channel's valid path: give ``m_axi_rvalid`` its own input
  register or a duplicated enable tree, so that the hold buffers on ``m_axi_rdata`` do not sit on
  the setup-critical enable. That would recover about 55 ps on the worst setup path.
- Hang bank 7's clock pin one leaf earlier, or place the crossbar's write-data registers for it
  nearer its pins, so that the 50 ps memory hold needs fewer buffers.
- Spread the band under the bank row with a soft blockage or a lower placement density there, to
  move M6 overflow out of the crossbar area before it costs detailed-routing time.
- Take real memory timing views when they exist, since every path in the hold table rests on the
  typical view's 50 ps.
