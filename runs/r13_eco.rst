r13: the ECO revision on the routed base
========================================

``make eco`` and ``make eco-equivalence`` on the routed base of run r12 (commit 4aabf96), then the sign-off
command on ``signoff/seg_eco.toml`` with bench, size, slack, frozen, placement, power, exceptions, constrained
and routing, with ``--record``. The ECO adds the 64-row height rule and the override bit (specification, ECO
revision). The whole sign-off of both revisions is run r14.

Finding the decision nets
-------------------------

The base netlist is flat, and synthesis had merged the class decision into the load multiplexers of the class
flops (``rec_header[9]``, ``[10]`` and ``[17]``). ``flow/seg/eco_nets.py`` simulates the cells in their fan-in
on 4,096 random register patterns. It first checks that the netlist computes the base RTL's flop inputs, then
picks the nets that equal the RTL's text-shape test, halftone-share test and record load, and finally checks the
changed inputs against the ECO's rule:

.. code-block:: text

   class flop inputs match the base RTL over 4096 patterns (749 cells in their fan-in)
   text_shape: net _07490_, 1 candidates
   halftone_like: net _07052_ inverted, 2 candidates
   load: net net5551 inverted, 10 candidates
   changed flop inputs match the ECO's rule over 4096 patterns
   delta: 55 cells added, 6 cells removed, 3 flop inputs rewired

With the D input of ``rec_header[9]`` tied to its own output, the search stops with "differs from the base
RTL" (``make check-eco-nets-selftest``).

Timing of the change
--------------------

Four forms were placed and routed. The slacks are the ECO script's own, at the slow corner on the kit's nominal
extraction; the first three ran on the layouts before commit d5d0e45, whose base differed only in one unused
hash register and the core width:

==========================================================  ==========  ================================
form                                                        worst path  slack
==========================================================  ==========  ================================
ripple of maj3 and fa cells, all cells at the class flops   carry       -1.606 ns (12 stages of 0.8 ns)
inverting carries, decision gates after the text test       text test   -0.325 ns (three gates on the
                                                                        multipliers' late output)
height cells at the box registers, one gate after the text  carry       -0.246 ns (legalized 130 um away,
test                                                                    0.05 pF carry nets)
bound y_min + 64 by an incrementer, cells started at the    text test   +0.850 ns (base +1.221 ns)
mean of their neighbours
==========================================================  ==========  ================================

The first form was a ripple of twelve carries at 0.8 ns each, 200 um from the box registers. The carries then
alternated inverting cells, and the text-shape and halftone-share tests, which leave the multipliers last,
reached each flop input through one gate (``a21oi``, ``a221o`` and ``a21o``). The third form still failed
because the legalizer put two of the wide xor3 cells 130 um from their chain. In the last form the sum bits are
gone: the chain compares ``y_max`` with ``y_min + 64``, whose high bits come from an incrementer off the chain,
each new cell starts at the mean position of the cells it connects to, and fill is cleared only within 12 um of
those spots. The worst ECO path is now the text test into the override flop, as in the base.

Equivalence
-----------

Sign-off's register-by-register check of the ECO layout against a fresh synthesis of the patched RTL left
``u_stats.s2_key[0]`` undecided, a bit of the position hash whose multiplier the two syntheses built
differently. The ECO's reference netlist is therefore the base netlist with the same change
(``eco_nets.py --apply``), and the equivalence job proves both it and the layout netlist equal to the patched RTL
through that fresh synthesis:

each of the four steps proved equal (the tool's lines are in ``tools/log_excerpts.rst``), and sign-off's
own check of the layout against the reference netlist passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 122 s

Results
-------

=================================  ====================  ====================
figure                             base (r12)            ECO
=================================  ====================  ====================
setup slack at sign-off, func ss   +1.340 ns             +0.941 ns
hold slack at sign-off             +0.080 ns             +0.080 ns
cells added, removed, moved        --                    55, 6, 0
synthesized cells (reference)      22,833                22,882
power on the workload              116.75 mW             116.75 mW
wire length                        1,700,500 um          1,702,600 um
=================================  ====================  ====================

The frozen check failed once, naming the six removed decision cells, and passes with them listed as its
exceptions; fill is not counted. The bench passed on the patched RTL with the patched cases (``tall_text`` has
components of 4, 64, 65, 66, 78 and 79 cell rows, three with the override set). The scan chains of the ECO
netlist shift like the base's (no flip-flop was added), and the four-state reset check passed on the patched
RTL and both ECO netlists.
