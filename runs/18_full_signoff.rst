Runs 17 and 18: full sign-off of stepping A
============================================

Both runs take the routed layout of run 17 (RTL of commit e49cddc, unchanged since) through every check of ``signoff run signoff/anteater.toml``. Run 17's sign-off was made at commit 1651f9c, run 18 at commit 8703b52 with ``--record``.

Run 17's sign-off gave SIGNOFF FAIL with 28 checks passed. Two failed:

- gatesim, 20 of 24 items. ``reset_core`` and ``reset_min`` failed on both netlists from the three random start states and passed from all ones::

    fail synth/test=reset_core: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR 227866.600 ns:
      table word 11ec reads 76b45b1b after a core reset at step 0, neither old 57b24220 nor new a84dbddf
    fail synth/test=reset_min: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR 268786.600 ns:
      window read 10c4: 76b45b1b, expected 57b24220

- record, because ``runs/signoff.csv`` did not exist yet.

Every failing word was an upper half of a linearization entry. The bench writes only the lower halves at bring-up, and the model's table of a never-written word held the simulator's start value for an unknown, the same for every word (57b24220 from each seed), while the netlist's SRAM held its own random contents. The block was right and the bench was wrong, since the specification gives the tables no value before their first write. The bench now reads all 512 table words after bring-up and gives the model what it read. ``reset_core`` and ``reset_min`` then passed on the synthesized netlist from seeds 1 and 2, run by hand, and every RTL run passed in both simulators.

Run 18 gave SIGNOFF PASS with 29 checks passed, and wrote its figures to ``runs/signoff.csv``::

    PASS  gatesim      24 of 24 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS anteater: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ============================
figure (run 18)                            value
=========================================  ============================
setup WNS, func, slow / typical / fast     +0.473 / +2.136 / +2.607 ns
hold WNS, func, slow / typical / fast      +0.087 / +0.051 / +0.0035 ns
setup WNS, shift, slow                     +3.956 ns
hold WNS, shift, fast                      +0.0035 ns
worst transition, slow                     1.061 ns (limit 1.2)
IR drop, VDD / VSS                         0.092% / 0.100%
DRC markers, 590 rules                     0
LVS                                        179,269 instances, clean
logic cells / registers                    41,344 / 9,864
utilization, cells and macros over core    52.2%
core                                       2136.96 x 1644.30 um
power, workload, typical                   84.0 mW
coverage, lines / branches                 99.7% / 98.7%
=========================================  ============================

Left unchecked by the command, as its notes say: the kit's extra DRC rules (``decks.extra_rules`` is false), density, the inside of the SRAM macros, the shift mode in the crossing search, and glitch power. The scan outputs are compared only with ``scan_en`` at 0. The project's own scripts cover the scan shift, the four-state reset run and the layout targets; the SRAM clock lead misses there (``signoff/pending``).

After run 18 the IR check was given the chip's feed points as its sources: ``scripts/feed_points.py`` puts one where each TopMetal2 strap of the chip, at the 150 um pitch of the integration notes, crosses a TopMetal1 strap of the block (308 for VDD, 309 for VSS, in ``signoff/anteater_feed.toml``). Run 18 had fed the grid over the block's TopMetal1 pins (0.092% and 0.100%). ``signoff run --only ir`` with the feed points gives 0.095% on VDD and 0.113% on VSS. The full run has not been repeated with them.
