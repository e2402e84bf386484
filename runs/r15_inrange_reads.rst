r15: in-range reads and a strict equivalence proof
==================================================

Since run r03 the equivalence job had taken every x of the reference as don't-care as soon as the
reference's findings listed one, so an open value added to the RTL later would have been proved
whatever the netlist did there. On the RTL before commit 513eed8 the findings listed these open
values:

.. code-block:: text

   x Index in seg
   x u_resolver.head_index
   x u_resolver.head_data
   warning rtl/seg_labeler.sv:776: this read of slot_item can pass the end of [0:6]
   warning rtl/seg_resolver.sv:148: this read of word_data can pass the end of [0:4]
   warning rtl/seg_resolver.sv:149: this read of word_index can pass the end of [0:4]

RTL change
----------

The labeler's loop that picks the oldest searching slot now also takes that slot's root
(``search_root``) with a constant index, and the three reads of ``slot_item[search_slot]`` use it.
With no slot searching, ``search_slot`` stays 0 and ``search_root`` is slot 0's root, as before.
The resolver's head word is now a loop that compares ``word_read`` with each of the five entries
and gives 0 for 5 to 7, which the ring pointer never holds. The head reads at
``{2'b00, slot_shift}`` can only reach 0 or 1, were not flagged and stay as they were.

After the change the only line of the x kind is ``x Const in seg``. The old RTL has it too. It
stands for 31 constant x defaults that the reference writer gives to priority multiplexers
(``u_sync``'s ``cfg_req`` update is one). The RTL text itself holds no x or z literal.

Function was checked on the new RTL:

=====================================================  =========================================
check                                                  result
=====================================================  =========================================
sign-off lock, design and bench (``-j 4``)             2/2, 14/14 and 16/16 items, all 12 bench
                                                       runs pass, 22 s
``make model-check``                                   PASS
Verilator ``-Wall`` lint of ``seg_labeler`` and          no warning in either module, before
``seg_resolver``, clock-gate cell stubbed               or after
=====================================================  =========================================

Strict proof
------------

The job now always runs with the open values free. It stops with a plain list when the findings hold
an open value (kinds x, z, undriven, full_case and parallel_case, or a read that can pass an
array's end) or when a source holds an x or z literal. ``x Const`` lines are not counted, because
under the open values free such an x fails the proof wherever it reaches a register or an output.
The build went through synthesis and placement in a separate folder with 4 threads (22,698
cells).

=========================  ======================================  ==================================
step                       before (r03 job)                        after, RTL of 513eed8
=========================  ======================================  ==================================
RTL to synthesis           equivalent, x as don't-care             equivalent, the open values free,
                                                                   6.9 s wall, 15.4 s CPU
synthesis to placed        --                                      equivalent, paired, ``scan_en`` 0
``make .../eq/run.log``    --                                      passes, 10.3 s
=========================  ======================================  ==================================

Each new stop was seen to fail once on a bad input:

- the RTL of 513eed8's parent, taken from git into the build folder: the job printed the six
  lines above and exited 1 before any proof;
- a copy of the new RTL with ``default: head_cell = 5'bx;`` in cell forming: the job printed
  ``literal .../seg_cells.sv:349: 5'bx`` and exited 1;
- a placed netlist with ``spare_66``'s output wired to the data input of ``u_cells.avail[0]``:
  ``spare output spare_66_scan_q is read by more than scan inputs``, exit 1.

The placement step had stopped passing once the spare cells were added. It ended without an answer,
naming ``spare_66`` to ``spare_69`` as registers without a partner (the lines are in
``tools/log_excerpts.rst``).

The four spare scan flops have no partner in the synthesized netlist, and their outputs only reach
scan inputs. The job now leaves them out of its copy of the layout netlist and ties the scan input
behind them to their data net, after checking that nothing else reads them. The placed netlist
then proved equal in 0.7 s.

Retimed labeler registers
-------------------------

Without the ``[[retimed]]`` entry for ``u_labeler.slot_dup*`` and ``u_labeler.up_right*``, sign-off's
rtl check on the placed netlist failed (115 s):

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 115 s
           fail registers: 20 of 6264 registers' next states differ from the RTL: u_labeler.slot_dup[0],
           u_labeler.slot_dup[1], u_labeler.slot_dup[2], u_labeler.slot_dup[3], u_labeler.slot_dup[4] and 15 more

The 20 are ``slot_dup[0]`` to ``[6]`` and ``up_right[0]`` to ``[12]``. These are not start states
that differ. A SAT query on the synthesized netlist matched the next state of ``slot_dup[6]`` with
the RTL's for element 6 in all 96 cases of shift, slot count, own value and upper value. A read of
the RTL through slang packs the seven one-bit flags into a vector whose bit 0 is element 6. With
the seven names swapped (``slot_dup[i]`` to ``slot_dup[6-i]``) in a copy of the placed DEF, the
rtl check passed without the entry (7 of 7 items, 177 s). The 13 ``up_right`` bits then passed as
well, since the only flags they read are ``slot_dup[0]`` and ``[1]``.

The entry therefore stays, and its comment now gives this cause. No assertion was added, because
no invariant is involved. The synthesis setting that names array bits the way the check's reader
does was not tried, because it would rename registers in every later stage.

With the entry the rtl check passed (7 of 7 items, 163 s):

.. code-block:: text

   note: not a full proof: 22 of 19406 compare points rest on 20000 random cycles
     (u_classifier.rec_header[10], u_classifier.rec_header[9], u_stats.child_hash[10] and 19 more)

The 22 registers left to random cycles were ``u_classifier.rec_header[9]`` and ``[10]``,
``u_stats.child_hash[5]`` to ``[14]`` and ``u_stats.s2_key[0]`` to ``[9]``. The swapped-name run
gave the same list. The 20 labeler registers under ``[[retimed]]`` are not in it, and neither is
``rec_header[17]``. The undecided set changes from one run to the next. The run without the entry
left 30 undecided (``rec_header[9]`` and ``[10]``, ``child_hash[3]`` to ``[14]``, ``s2_key[0]`` to
``[12]`` and ``s3_record[84]`` to ``[86]``).

Not run
-------

- ``make eco-equivalence``. Its database is the shared ECO build, which was not rebuilt.
- Routing, the routed netlist's sign-off and the whole ``make signoff``.
- The CI flow's early check.
- The old RTL under the open values free without the new stop. Run r03 recorded it ending
  without an answer after 8 minutes.
