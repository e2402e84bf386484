r18: the labeler's clock-gate check, the survivors no test reaches, and the scan protocol
=========================================================================================

Sign-off's mutant job of run r14 left three survivors: the labeler's clock-gate enable held on, bit 11 of the
merge hash register's hold path, and the address compare behind read-data bits 27:24 of ``RECORDS``. We added a
bench check for the first and looked for tests for the other two. We also wrote down the scan protocol that the
shift constraints assume and made the scan shift simulation keep to it. Every run here is on the RTL of commit
513eed8 (the in-range read fix), with the bench of commit 8197075 and the scan simulation of commit 48cc13e.

Labeler clock gate
------------------

The specification says that the labeler's clock stops while the labeler is idle, and that gating has no
effect at the ports. The mutant (``busy_q`` stuck at 1 in the gate's enable) therefore changes no output, and
the sign-off command's proof of that did not finish, so it stayed a survivor.

A first check bound a watcher to the clock gate cell, whose instance path is the same in the RTL and in the
flat netlists. The design check refused it, since the bench may not reach inside the block:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 3 places where the bench reaches inside the design: tb/seg_tb.sv:129 bind
           sky130_fd_sc_hd__sdlclkp_1, tb/seg_tb.sv:130 bind sky130_fd_sc_hd__sdlclkp_2, tb/seg_tb.sv:131 bind
           sky130_fd_sc_hd__sdlclkp_4

The bench now sees the gated clock where it leaves the block's logic anyway: at the labeler's equivalence table,
the only 256x32 macro, whose clock pins the labeler's gate drives at all three levels. The macro's model is
the bench's own. It counts its rising edges and its instances in a package that the bench reads, and the
design check passes with it.

With the quiet window started as soon as a case's checks were done, ten of the twelve runs failed on the
unchanged RTL:

.. code-block:: text

   ERROR case pages: the labeler's gated clock rose 229 times in 1000 idle cycles after the case
   ERROR case commit: the labeler's gated clock rose 1000 times in 1000 idle cycles after the case

A debug copy of the bench showed the labeler still in its pass state with two cells waiting, on the last cell
row of the page, after every record and tag had been taken and ``PAGES`` had risen. It went idle 1,153 cycles
later. The last rows of these pages hold no component, so their work produces no output. The check now waits
up to 20,000 ``clk_pix`` cycles for the clock to stop and then requires 1,000 cycles without an edge. A case
that never clocked the labeler, or a count of 256x32 macros other than one, also fails.

====================================  ==========================  ==========================
item                                  before                      after
====================================  ==========================  ==========================
bench, RTL (12 runs)                  pass, 12.0 s of CPU         pass, 11.7 s of CPU
longest wait for the clock to stop    --                          1,823 cycles (``exhaust``)
gate simulation, both netlists        not run                     24 of 24 items, 207 s
mutants, all modules                  28 of 30                    28 of 30
mutants, control logic                19 of 20                    20 of 20
coverage, lines and branches          99.2%, 98.5% (r14)          99.2%, 98.5%
====================================  ==========================  ==========================

The mutant job (``--only lock,design,bench,mutants -j 4``, 248 s) caught the gate mutant in the ``regs`` run:

.. code-block:: text

   90,control,caught,test=regs,"rtl/seg_labeler.sv:151: u_labeler.busy_q stuck at 1 in 'cell_valid | busy_q', ..."
   ERROR case pages_tiny: the labeler's gated clock did not stop for 1000 cycles within 21000 cycles after the case

The gate simulation ran on the synthesized and routed netlists in ``build/seg``, from three random starts and
from all ones, and the check held in every run. The ECO revision's bench, made by ``make`` in a folder of our
own with its patches applied, also passed all twelve runs on its RTL, with the same longest wait.

The two survivors left
----------------------

The sign-off command's note on mutants says that long counters and redundant logic leave survivors that no short
test reaches. Both survivors left are of those kinds, and no test was added for them.

- ``u_stats.child_hash[11]`` inverted on its hold path is redundant logic. A merge enters the statistics
  pipeline as a take and, in the next issue slot, an add. The pipeline never stalls and the unit's clock runs
  while either is in it, so the add always reaches the compute stage on the gated edge after the one that loaded
  ``child_hash``, and only the add reads it. The held value is never read before the next take overwrites it, so
  no input sequence shows the mutant. The sign-off command's proof did not settle this within its minute,
  since the hash is formed by two multipliers.
- ``u_regs.addr_q[0]`` inverted in the ``RECORDS`` compare is a long counter. It selects the counter on a
  ``PAGES`` read instead of a ``RECORDS`` read, and only for read-data bits 27:24 (run r07). It shows only
  once ``RECORDS`` or ``PAGES`` has passed 16,777,216. ``RECORDS`` is read-only and clears only with
  ``rst_pix_n``. At four beats a record that is at least 67 million ``clk_pix`` cycles of output, and at the
  workload run's rate (1,274 records in 0.63 s of CPU) about 8,300 s of simulation, against the 40 s that all
  twelve runs may take.

Both draws still pass their bars (28 of 30 against 26, 20 of 20 against 14).

Scan protocol
-------------

The shift mode holds ``rst_pix_n`` and ``rst_reg_n`` high by case analysis, which cleared a -2.8 ns recovery
failure, but the interface gave the tester no such rule. The Haedus-SEG interface, section Scan, now gives the
levels of each phase, requires both resets high at every clock edge in scan mode, and applies a reset between
loads only with both clocks stopped, at least one 50 ns period after the last edge and before the next. The
integration notes, section Scan, give what that asks of the chip.

The scan shift simulation drives both resets, keeps them high while shifting, and after its shift test applies
two resets between loads as the interface gives them, the first after loading zeros and the second after
loading ones. A flop that shows the same value after both has a reset or set, and every other flop must show
what it held. For each chain that count must equal the netlist's flops whose reset or set pin is not tied off,
counted by tracing the chain from ``scan_out`` back to ``scan_in``. A clock edge while a reset is low or within
one period of its release, and a reset change within one period of an edge, are protocol violations and fail
the run.

``scan_en`` stays tied high in the simulation, as the protocol keeps it. Driven from a variable it made the
chains look short (walking one after 813 to 823 edges on chains 0 to 5 and 7, with 792 to 866 mismatches),
with the same netlist passing when it was tied. With ``scan_en`` live, the clock gates' latches enter the
zero-delay schedule and the flops behind a gated clock take the new value of the flop before them. We take
this as a race of the simulation, since in the layout that path is a hold check, which passes in the shift mode
(run r14).

====================  ===============================  ==========================================
chain                 placed netlist, run r18          flops with a reset or set, shown / expected
====================  ===============================  ==========================================
0, 1, 2, 4, 5         824 flops, 0 mismatches          339, 679, 474, 50, 97, each as expected
3, 6                  825 flops, 0 mismatches          148, 50, each as expected
7                     467 flops, 0 mismatches          305, as expected
====================  ===============================  ==========================================

The routed netlists of both revisions in ``build/seg`` and ``build/eco`` gave the same figures. The simulation now shifts 7,454 cycles in 11 s,
against 5,796 cycles in 4 s before, and the netlist build still takes 60 to 68 s.

The self-test fails on all four of its inputs:

.. code-block:: text

   skip.v            chain 3 length 825 walking one 824 walking zero 824 compared 4979 mismatches 806 reset 148 of 148 FAIL
   long.rpt          chain 7 length 468 walking one 467 walking zero 467 compared 6050 mismatches 830 reset 305 of 305 FAIL
   no_reset.v        chain 0 length 824 walking one 824 walking zero 824 compared 4982 mismatches 0 reset 338 of 339 FAIL
   reset_in_shift    protocol at 289851000: clock edge while a reset is low
                     SCAN SHIFT FAIL: 8 of 8 chains, protocol broken

``no_reset.v`` is the placed netlist with one flop's reset pin moved to ``scan_mode``, and ``reset_in_shift``
holds both resets low over the first two edges of the load after a reset.

Not run and open
----------------

- The capture cycle is not simulated, so the rule that both resets stay high at a capture edge rests on the
  interface alone.
- The ECO revision's sign-off was not run here.
- A whole sign-off was not run in this record.
- The project checks note, section Scan shift, still describes the simulation before this change, and says that
  the spare flip-flops are on no chain, where they are now on the ``clk_pix`` chains.
