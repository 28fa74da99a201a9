Equivalence of the placed netlist
=================================

CI proves the netlist after global placement and scan stitch equal to the RTL. The first job
compared it with the reference that synthesis writes from the RTL on its own (``gatesyn ref`` in
``tools/``). That reference names each flip-flop after an internal cell number, so the checker could
pair no register and had to search for the relation between the designs across two asynchronous
clocks. It ended inconclusive after 1,175 s::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
    at 1175 s; no-proof no relation between the registers was found

Commit 9bb071c has synthesis also write the design as it read it, in word-level cells, with every
flip-flop under its netlist name. Registers then pair one to one (21,787 pairs, the clock gates
included) and the proof takes about 20 s on 4 threads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0, scan_mode=0;
    control_rule: off; coarse_cells: words; boxes, compared at their pins alone: 19

The proof holds in functional mode only (scan held off), with glitches and crossings left to
sign-off's crossing check. It rests on the synthesis front end's reading of the RTL, so a fault in
that reading would not show here; sign-off's ``rtl`` check, which reads the RTL with another front
end, has not been run yet. A changed gate, two swapped data pins and a scan enable tied high were
each seen to fail the check.
