r19: hand-off views of both revisions
=====================================

``make views`` and ``make eco`` at commit f92cd58, with the timing check's report as at 4cff3d6, on a copy of
the routed base that make had built in ``build/seg`` (its stamps give the RTL of 513eed8 and the constraints of
dd933d8), with the ECO made on that copy. Then ``check-views``, ``check-lef`` and ``check-view-sdc`` on both
revisions, their three self-tests, and the same checks on views written by the flow as it stood before commit
5a29937 from the same layout. The sign-off command ran only its slack check, once for each revision, through
``check-views`` and ``check-eco-views`` with copies of ``signoff/seg.toml`` and ``signoff/seg_eco.toml`` that
name the copied layouts.

Both revisions now hand over the same set: GDS, LEF abstract, netlist, a SPEF and a Liberty model for each of
the slow and fast corners, a resolved SDC for each of the func and shift modes, and the pin order.

Timing views
------------

The views had one SPEF, extracted with the platform's nominal rules, and both Liberty models were written
from it. Sign-off times ss on the kit's max rules and ff on its min rules. We first extracted each corner with
those rules in the router, but its extraction reads more capacitance than sign-off's from the same rules
(first layout copy, before r19's):

=========================  ==================  ==================
router against sign-off    ss, max rules       ff, min rules
=========================  ==================  ==================
total capacitance          +10.9%              +5.6%
total resistance           -2.8%               -2.1%
=========================  ==================  ==================

Models written from the router's SPEFs missed 128 of 638 port checks by more than 0.03 ns, by up to 0.146 ns.

The corner SPEFs are therefore extracted from the final DEF in the open tool, with sign-off's rules and via
resistances. In r19 both are identical to sign-off's own ``parasitics/`` files but for the date line. Each
Liberty model is then written from its own SPEF in a session of its own, with the functional SDC less its
driving cells. The models carry the SDC's derates in their setup and hold checks but not in their delay arcs,
which a chip timer derates itself. On the first layout copy a model written without the macro derates was
identical, so no port path passed through an SRAM there. This was not repeated on r19's layout.

``check_views.py`` predicts every port check from the models as a chip timer sees them and compares it with
sign-off's slack of the same check (difference = model minus sign-off, tolerance 0.03 ns):

=================  ====================================  ==============================
check              views before 5a29937 (nominal RC)     r19 views
=================  ====================================  ==============================
ss output setup    +0.204 ns, 103 of 103 over            +0.011 ns, none over
ss output hold     -0.211 ns, 103 of 103 over            -0.016 ns, none over
ss input hold      +0.149 ns, 51 of 53 over              -0.005 ns, none over
ss input setup     -0.026 ns, 1 compared, 60 below       +0.005 ns, none over (60)
ff output setup    -0.085 ns, 38 of 103 over             +0.007 ns, none over
ff output hold     +0.075 ns, 32 of 103 over             -0.005 ns, none over
ff input hold      +0.021 ns, none over (48)             -0.001 ns, none over (47)
ff input setup     -0.027 ns, none over (54), 7 below    +0.001 ns, none over (60)
=================  ====================================  ==============================

.. code-block:: text

   VIEWS FAIL: 327 faults, worst difference 0.211 ns over 636 port checks (tolerance 0.030 ns)
   VIEWS PASS: 631 port checks within 0.030 ns of sign-off, worst 0.016 ns; 5 input checks below sign-off's listed paths

The ECO revision gives the same line. The five inputs below are the setup of ``s_pix_tlast`` and the hold of
``s_pix_tuser[0]`` at both corners, and the hold of ``s_pix_tvalid`` at ss. Their worst endpoints have a worse
path from a register, so sign-off's record shows them only at better endpoints. On the first layout copy the
setup of ``s_pix_tvalid`` was below by 0.909 ns, and its worst path, reported in a session on sign-off's SPEF,
ended at ``u_front.tready_q`` with +3.002 ns, where the model gave +3.003 ns. The old models were optimistic at
ss by up to 0.2 ns on every output, from the nominal extraction. Sign-off's slack check passed on both copies
(base setup +1.772 ns, hold +0.054 ns; ECO setup +1.471 ns, hold +0.054 ns).

``check-views-selftest`` shifts the slow model's ``m_rec_tdata[3]`` 0.1 ns later and the hold of
``reg_addr[0]`` 0.1 ns shorter, and the check fails on exactly those three checks:

.. code-block:: text

   FAIL m_rec_tdata[3] output setup at slow: the view gives 3.399 ns, sign-off 3.508 ns (-0.108)
   FAIL m_rec_tdata[3] output hold at slow: the view gives 2.133 ns, sign-off 2.044 ns (+0.089)
   FAIL reg_addr[0] input hold at slow: the view gives 0.558 ns, sign-off 0.463 ns (+0.095)
   VIEWS FAIL: 3 faults, worst difference 0.108 ns over 636 port checks (tolerance 0.030 ns)

Constraints
-----------

The hand-off SDC was written only for the functional mode, from a session that had both corners but no
parasitics when its reference pins were chosen, and its driving cells named the slow library. Read with the
fast library it stops:

.. code-block:: text

   FAIL the session says: Error 115: seg.sdc line 542, library 'sky130_fd_sc_hd__ss_100C_1v60' not found.

Each mode is now written in a session with both corners' parasitics loaded and the tree built, and the
driving cells name no library. All four mode and corner pairs read cleanly in plain ``sta`` with the view
netlist, the cells' Liberty and the macros' run-time copies, on both revisions. Warning 469 (a derate above 2)
is allowed, since the macro derates set it. The self-test fails on the project's own SDC (``source``,
``set``, ``if`` and ``[at_mean_arrival``) and on a reference pin that names no register (Error 130).

Abstract
--------

The abstract had every signal pin and both supplies as met5 pins, but it also obstructed met5 over the whole
die, over the straps that the chip grid continues at the west and east edges. The final stage now drops the
obstructions above the top routing layer. ``check_lef.py`` failed on the old abstract with
``FAIL an obstruction on met5 covers the supply pins`` and passes on both revisions:

.. code-block:: text

   LEF PASS: 189 signal pins on met2 and met3 at their places, VDD and VSS on met5 from edge to edge,
   obstructions on nwell, pwell, li1, met1, met2, met3, met4

The self-test fails on a pin moved 1 um, on met5 obstructed again, and on one ``VDD`` strap cut 10 um short of
the east edge. The two revisions' abstracts and pin orders are identical.

Not run
-------

- The whole sign-off of either revision, and the views of ``build/seg`` and ``build/eco`` themselves.
- The shift mode has no Liberty model, so only the functional mode's port timing is compared.
- The models' pulse-width, period and pin-capacitance figures are not compared, and the netlist only by its
  cells. Figures through the macros rest on their typical-only views and are estimates.
- No chip-level trial placed the abstract, routed to its pins or joined its straps.
- The pin order file is copied as the floorplan stage writes it, and no check reads it.
