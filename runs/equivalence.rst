Equivalence of the placed netlist
=================================

CI proves the netlist after global placement and scan stitch equal to the RTL. The first job
compared it with the reference that synthesis writes from the RTL on its own. That reference
names each flip-flop after an internal cell number, so the checker could pair no register and had
to search for the relation between the designs across two asynchronous clocks. It ended
inconclusive after 1,175 s, which counts as a failure.

Commit 9bb071c has synthesis also write the design as it read it, in word-level cells, with every
flip-flop under its netlist name. Registers then pair one to one (21,787 pairs, the clock gates
included) and the proof takes about 20 s on 4 threads. It passes register by register with
``scan_en`` and ``scan_mode`` held at 0, the control rule off and the 19 memories compared at
their pins. The checker's own lines of both runs, and the commands, are in ``tools/README.rst``.

The proof holds in functional mode only (scan held off), with glitches and crossings left to
sign-off's crossing check. It rests on the synthesis front end's reading of the RTL, so a fault in
that reading would not show here; sign-off's ``rtl`` check, which reads the RTL with another front
end, has not been run yet. A changed gate, two swapped data pins and a scan enable tied high were
each seen to fail the check.
