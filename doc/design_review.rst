Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second reading of the plan and the
requirements added case R2-1, and a reading of the restated clock tree and
timing budgets against the requirements added cases R3-1 to R3-7. Each row
gives the failing case, its severity,
the fix and the test or run that covers it. Bench runs are named by their
plusargs in ``designs/mau_top.json`` and run by ``make sim``. Runs of the flow
are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - finding
     - severity
     - failing case
     - fix
     - test or run
   * - 1
     - high
     - Valid bits sit inside the gated banks that they enable. After vector A and a bubble the bank keeps A with valid 1, and A is processed again in every idle cycle. In reset the gate is shut, so the valids stay X.
     - Valid bits of every bank, ``mo_valid`` and the commit vector are clocked every cycle and reset. Only data and operands are gated. Every gated flop with a reset has the reset in its gate enable.
     - Bench ``+test=random`` (about 16% idle cycles, checked every cycle, including that data holds while valid is low). Four-state reset simulation (``make xcheck``). Gate-level runs of ``signoff`` from all ones.
   * - 2
     - high
     - Configuration words have no reset. From all ones every word reads as an uncorrectable pattern, so ``err_double`` and ``cfg_err`` rise before any write.
     - The core reset loads every word with the all-zero codeword through the gate enable and clears the scrubber, counters and flags.
     - Bench ``+test=registers`` and every other run without injection (no error is ever reported after reset), ``+test=secded_single`` and ``+test=secded_double``. Gate-level runs of ``signoff`` from random and all-ones starts. Four-state reset simulation.
   * - 3
     - high
     - The drop shares allow 3% at a clock buffer against 2%.
     - The locked static shares stay. Clock buffers get 1.0% from the bumps to any tile pin and 0.6% inside the tile, at the measured power.
     - Own script ``checks/clock_supply.py`` (``make clock-supply``), per rail, on the routed levels with the drop maps of the whole sign-off runs, at the power virus's traffic window. In release 1.1's run (``bcd283f``, ``runs/signoff_bcd283f.rst``), with the bump array at 50 um pitch and both supply repairs (tile 21.56 mW, block 191.94 mW), it fails: 1.407% from the bumps to ``u_stage1``'s pins against 1.0%, 0.284% in the tile, 1.625% summed against 1.6% and 1.313% at the top's own clock cells. The finding's case is not met, and stands in ``signoff/pending``. With release 1.0's bump plan, whose neighbouring bumps stood 35.4 um apart, it passed at 0.884% and 1.166% summed (``runs/signoff_one_go.rst``).
   * - 4
     - high
     - No port gives the cluster the header that it looks up. A stage 1 table keyed on a container that stage 0 writes cannot be looked up in time.
     - No key port, since the stage's interface has none. The contract is stated in the specification and the integration notes.
     - Bench ``+test=key``. The cluster model keys every lookup from the entry header, and a later stage's gateway reads a container that an earlier stage wrote.
   * - 5
     - medium
     - One configuration word is read in two cycles. A write between T1 and T2 mixes an old mask with a new dependency row.
     - All of a vector's configuration is read in T1, and the dependency rows are registered into T2.
     - Bench ``+test=cfgwrite``. Writes at every cycle offset against traffic, each vector matched against the old or the new words whole.
   * - 6
     - medium
     - ``cfg_rdata`` and ``cfg_err`` start at ``clk`` flops but are budgeted against ``cfg_clk``.
     - Read data is captured into ``cfg_clk`` flops on the synchronized acknowledge, ``cfg_ack`` follows a cycle later, and ``cfg_err`` passes a synchronizer.
     - ``signoff`` crossings, and ``signoff run --early`` at the top. Bench reads at random ``cfg_clk`` phases in every run.
   * - 7
     - medium
     - The upset exposure bound was one scrub round.
     - The bound is W + 2 cycles.
     - Bench ``+test=secded_single``. A planted single upset at each word, counting the cycles of wrong output against W + 2 (9 at three tables).
   * - 8
     - medium
     - A core reset races an acknowledge already in the synchronizer, so ``cfg_ack`` rises for a write that the reset has cleared.
     - A core reset sets ``STATUS.core_reset`` in ``cfg_clk``. An access acknowledged within a few ``cfg_clk`` cycles of a core reset may be lost, as the specification states.
     - Bench ``+test=core_reset``. A core reset in each cycle of a transfer, checking the flag and the stated outcome.
   * - 9
     - medium
     - A 20 um spine cannot carry the horizontal traffic.
     - A spine of about 30 um without an M6 strap mesh (two M6 pairs inside it for the drop, about 21 of its 1,094 M4 and M6 tracks), and the read return chained from tile to tile.
     - Top global route with no overflow, with its congestion table under ``runs/`` (``runs/top_first_route.rst``, and again in ``runs/full_pass.rst``).
   * - 10
     - medium
     - Tile input hold has no margin for the offset between the tile's and the spine's clock means.
     - Tile input hold is closed against -30 ps, and -26 ps at the match inputs. The top keeps each tile's mean clock from 0 to +20 ps of the spine's at SS, within 20 ps either way at TT and from -20 to +17 ps at FF, a window derived in the plan (section *Timing budgets*) in place of the first 10 ps. Views are written one corner per session.
     - Own flat timing script (``make flat-timing``) at SS, TT and FF in both modes on both routed netlists and their parasitics, reporting hold on every tile input and each tile's clock offset. In release 1.1's run (``bcd283f``, both repaired levels, ``runs/signoff_bcd283f.rst``) every offset lies in the window (+2.3 to +8.6 ps at SS, +7.4 to +9.6 ps at TT, +8.3 to +12.6 ps at FF), tile input hold is at least +0.4 ps (``u_stage0/mi_data[88]`` at FF) and setup at SS at least +7.3 ps, so the finding's case is met, by 0.4 ps at its narrowest.
   * - R2-1
     - high
     - A short core reset in the handshake repeats an access and falsely acknowledges the next one. A reset under 8 ns can clear the configuration unseen by ``cfg_clk``.
     - Both resets have a minimum length of 32 ns. After a reset the core side accepts a request only once it has seen it low. The host side withdraws its request while it sees the core in reset and reissues only an unacknowledged access. The reset indication to ``cfg_clk`` is stretched to 32 ``clk`` cycles.
     - Bench ``+test=core_reset`` (a reset at each cycle of a transfer, at the minimum length) and ``+test=both_resets``.
   * - R3-1
     - medium
     - Equal branches from the split make the tiles' offsets equal to each other, not to the spine's at every corner: with 150 ps of RVT balancing delay on the spine's side and +12 ps at SS, a tile would stand at +33.7 ps at FF and miss flat hold on its match inputs by 11.5 ps.
     - The window holds at SS, TT and FF (plan, *Timing budgets*), and the top's ECO trims the tiles at both SS and FF towards +8 ps (``8220e03``).
     - ``make flat-timing`` reads each tile's offset at every corner and fails outside the window.
   * - R3-2
     - medium
     - Budgets count from one register near each level's mean, not from the mean: a tile reference 5 ps before its mean would cost the match inputs 5.25 ps flat.
     - The reference is the register nearest the mean at every corner (``at_mean_arrival``), among some 2,800 in the tile and 3,800 in the spine.
     - ``make flat-timing`` times the match inputs from the spine's reference register into every tile register, whatever the tile's own reference.
   * - R3-3
     - low
     - Rounding of the match budgets went the unsafe way: 668.3 ps needed against 668 ps set, and -30.5 ps against -30 ps at the output minimum once the port buffer is derated.
     - Each budget rounded outward: 670, -30, 690 and -32 ps. The input minimum was later restated to -26 ps from -25.8 ps, with the FF window's late edge at +17 ps (plan, *Timing budgets*).
     - Tile sign-off's port budget check against the configuration.
   * - R3-4
     - medium
     - A tile 20 ps early at FF takes about 30 ps of hold from the spine registers that capture its header, read data and error outputs, which keep a minimum of 0 at the tile.
     - The top's flow repairs hold at those registers against the tile's views. The plan says so.
     - ``make flat-timing`` hold at FF and TT.
   * - R3-5
     - medium
     - The control budgets read against the header's 2 ps/um would need 846 ps for four tile widths.
     - The plan derives them from the rate of a long wire repeated with large buffers, 0.6 ps/um at SS from the clock trunk's segments.
     - Tile and top sign-off, and ``make flat-timing`` on the configuration paths.
   * - R3-6
     - low
     - The match table gives no hold row at SS and no setup row at FF.
     - The plan gives the scaling argument: the FF padding holds SS, and setup at FF gains 30 to 40%.
     - ``make flat-timing`` runs setup and hold at SS, TT and FF in both modes.
   * - R3-7
     - low
     - Two tiles at opposite edges of the FF window with 80 ps of skew each would give 120 ps across the block.
     - The H-tree keeps the tiles within a few picoseconds of each other (``runs/match_interface.rst``).
     - ``make skew`` across the block.

Left to the designers
---------------------

The reviewers did not reach these items. Each is settled in the plan as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - decision
   * - shift-mode relation of the two tester clocks
     - The tester drives both in one phase, with ``cfg_clk``'s rising edge at the pins from 0 to 4 ns ahead of ``clk``'s, and they are timed together. ``scan_in[64]`` sets the direction: it is timed against ``clk`` with a 4.0 ns budget but taken by the ``cfg_clk`` flops at the head of chain 64, so a ``cfg_clk`` edge behind ``clk``'s could take a bit changed for the next shift.
   * - scan-port budgets in ``func``
     - Scan ports are held constant by ``test_mode`` and ``scan_en`` case analysis, and carry only shift budgets.
   * - chain order around synchronizers
     - ``cfg_clk`` flops at the head of one chain, a ``DLLx1`` lockup latch before the ``clk`` flops, and no chain ending on a synchronizer's first stage.
   * - setup in T1 at five tables
     - T1 work does not grow with the table count, because each table's gateway and operand selects are separate.
   * - bump array origin against the die outline
     - The top's grid script centres one array at 50 um pitch on the die, VDD and VSS on alternating sites, each 16 um pad inside the die, and stops when two bumps stand closer than the pitch (``make top-grid-cases``).
   * - commit network congestion under denser tile straps
     - Judged at the tile's global route.
