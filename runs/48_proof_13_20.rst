Run 48: an unbounded proof of RTL 2.0 against RTL 1.3
=====================================================

Run 48 tried to turn the bounded check of ``make equivalence-13-20`` into a proof by induction. The miter is the same, with the three resets free and an invariant in place of the common start. The invariant (``scripts/rtl_proof/invariant.txt``) pairs every register by name, holds 142 banks equal only while the valid bit of their reader is set, and adds 41 facts and one lemma:

- each SRAM wrapper's own ``capture_q`` is high, or release 1.3's ``rdata_q`` already equals the macro output,
- RTL 2.0's ``sweep_busy_q`` is high while the sweep runs, reads or has writes queued,
- ``A_WEN`` and ``A_REN`` imply ``A_MEN`` in release 1.3,
- in each meter, a stage's complete bit implies its in-tile bit,
- RTL 2.0's ``resync_line`` equals the interpolator's next line unless an SOF or a line step came in the cycle before,
- lemma, in release 1.3 alone: the sweep's reads, queue and second stage are empty unless it runs.

Every term came from a step's counterexample. The step assumes the invariant at its first state and asserts it, and every output check, at the next. The base starts from a common state, holds the resets low for 3 cycles and asserts the invariant after them. The lemma proof runs PDR on the base model with the lemma as its only assertion. The proof did not close.

=====  ====================================================  ==========================================  =======
trial  what ran                                              result                                      time
=====  ====================================================  ==========================================  =======
48a    step, no held banks, every output solved alone        158 of 587 assertions fail at the next      63 s
       (``bmc3 -a``)                                         state
48b    step, 110 held banks, the capture and sweep facts     53 of 622 fail, 11 undecided at 10 s each   217 s
48c    step, the invariant above                             2 of 649 fail, 15 undecided at 20 s each    432 s
48d    48c's step as ``make proof-13-20`` runs it            no verdict, stopped                         37 min
       (one ``bmc3`` over all outputs)
48e    lemma by PDR on 48c's base model                      no verdict at frame 17, stopped             22 min
48f    48c's step split on four valid bits, case 1111        fails ``u_orec_ram[0]`` ``A_DIN`` hold      549 s
48g    ``make proof-13-20``, 900 s limit per check           step and lemma no verdict, base fails       913 s
48h    ``make test-proof-13-20``, step only, 900 s limit     step no verdict, so the case errs           914 s
48i    base alone, outputs compared only after the reset     fails ``tbl_rdata`` pair at step 3          58 s
=====  ====================================================  ==========================================  =======

The trials ran from the work tree before the Makefile targets existed, with the same miter builder and invariant. The two failures of 48c are the held write data of both output-record banks (``u_orec_ram[0]`` and ``u_orec_ram[1]``, equal while ``A_WEN`` is set). The counterexample of 48f has a sweep write in the step's first cycle, with ``sweep_busy_q`` set, equal sweep state in both releases and ``core_reset`` rising at the next edge. Its cause was not found in this run. The 15 undecided outputs are banks behind multipliers and wide adders, whose inputs are held banks: the interpolator's product and sum stages, the limiter's products, each meter's linear value, ``partial_4`` and both tile records, and the history's write word. The solver must prove two multipliers equal whose inputs agree only under the valid bit, and it did not within 20 s. Splitting the step on the valid bits (48f) gives it constants in place of those conditions, but a case took 549 s, so all 16 cases were not run.

Three ways were tried, and each is limited:

- Invariant induction (48a to 48d, 48g to 48i). The step closes on all but 17 outputs. Two are a real gap in the invariant, and 15 are beyond the solver in the time given. The base needs the read captures held as well.
- PDR on the lemma (48e). The lemma needs the sweep's walker positions and credit count to agree, which PDR did not find. A hand-written form needs tile indices over ``last_column_q`` and ``last_row_q`` and the frame controller's guarantee that a sweep starts only when none runs, with a non-zero grid.
- A case split of the step (48f). It removes the multiplier problem for the cases it fixes, at about 9 minutes a case, and found the same output-record gap.

48g ran ``make proof-13-20 PROOF_13_20_TIMEOUT=900`` on four threads, beside 48h. Its base failed in 52 s on SRAM pins at step 1, before the resets had acted: from an arbitrary power-up state the two releases drive different pins in the first cycles. The step and the lemma's PDR ran into the time-out. In that run the script lost the exit status of a check that timed out, so it printed "no verdict" in place of TIMEOUT. The status is now kept (a 60 s run of the step printed ``rtl_proof: step TIMEOUT after 60 s``). Either way the verdict is FAIL:

.. code-block:: text

   rtl_proof: base failed miter.check_u_orec_ram_0__u_macro_A_BM at .../miter.sv:1821.78-1821.187 step 1
   rtl_proof: base FAIL
   rtl_proof: lemma no verdict
   rtl_proof: FAIL, 913 s

48h ran the step on the limiter copy. It ran into the time-out and printed no counterexample, so the case itself fails for want of a ``step failed`` line. The single ``bmc3`` over all outputs found none in 48d either, and it most likely stays in the undecided cones, though that was not checked. The proof was therefore not seen to fail on the copy for the copy's own reason. ``make equivalence-13-20`` and its failing case are unchanged, and the first still passes with the new miter builder (no difference within 4 cycles, 55 s).

48i compares the outputs in the base only from the end of the reset cycles, since the releases make no claim before it. It then fails on the pair of ``tbl_rdata``. Each wrapper's ``capture_q`` powers up free, so RTL 2.0 can keep a stale ``rdata_q`` through the reset where release 1.3 loads the macro output, and the read data and ``tbl_rdata`` differ until the next read. The pairs of the read captures, and what copies them, must be held under their readers' conditions for the base to close, and that was not done.

Unchecked: the base, the lemma, the output-record write data, the 15 undecided outputs, the three clocks as separate domains (the miter steps every clock at one edge), ``scan_en`` and ``test_mode`` high, and asynchronous resets between clock edges (they act at the next edge in both releases alike).
