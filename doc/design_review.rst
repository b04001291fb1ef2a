Design review
=============

The plan was reviewed against the requirements before design work, and a second set of cases came later from a
reading of the plan. Each row gives the failing case, its severity, the fix in the specification, and the test or
run that covers it. A figure in the last column names the
run that gave it. Where a run has not been made yet, the row says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - failing case
     - severity
     - fix
     - test or run
   * - A record write and a quad meet on the single-port primitive buffer. A combinational ``quad_ready`` would have
       about 58 ps between the two 375 ps port budgets, and a registered one would read a stale record or slip the
       quad and break constant latency.
     - high
     - Registered readys. An accepted record enters a one-entry write buffer, ``quad_ready`` is low in the next cycle
       and the write takes the freed slot. A quad on the same index at the same edge takes the buffered record.
     - Bench run ``collide`` (same and adjacent cycles, one index), checked result by result with the latency check.
       The top's sign-off timing holds the 375 ps port budgets in both modes at every corner (run top-09).
   * - An APB table read has no SRAM slot. Under full traffic it would stall APB indefinitely or corrupt a quad's row.
     - high
     - A table read holds off quads for one cycle like a commit, and its data is held in a register for the crossing.
     - Bench run ``tables`` (read-back of rows under traffic, every result checked).
   * - The tile's clock gate stays closed through reset, so the synchronous reset never reaches the tile and its
       ``tr_*`` outputs stay unknown or stale. The last result would also stay on ``tr_*`` when traffic stops.
     - high
     - The gate's enable is occupancy including the output valid, the tile's reset, the wake-up, or ``test_mode``.
     - Four-state simulation after reset with no traffic (tb/xcheck_tb.sv: 0 unknown control or result bits over
       1,229 cycles). Bench run ``sparse`` (idle gaps longer than the pipeline) passes.
   * - The tile select reaches the clock-root gate too late. The gate is clocked earlier than the tile's registers by
       the tree delay, so the first quad after idle would lose beat 0.
     - high
     - The feeder sends a wake-up one cycle before beat 0, registered in the tile on the ungated clock.
     - Bench run ``sparse`` passes. The tile's sign-off timing holds ``bc_wake`` and ``bc_sel`` to their 500 ps port
       budget (setup +7.1 ps at SS, run tile-05). Timed flat across both levels, the feeder's registers reach the
       farthest tiles with +2.5 ps (g_tile[6]) and +8.9 ps (g_tile[7]) of setup at SS, and +65.3 and +61.4 ps of hold
       at FF (run top-08, flat check).
   * - The south strip cannot carry four 449-bit tile buses a side to a central OR (about 66 um of strip against 22).
     - high
     - Each tile's result is ORed into its side's passing bus by OR gates in the strip under that tile.
     - Top global route: the south strip routes with no overflow on any layer, its M6 at 56.4% and M4 at 45.7% (run
       top-08). Timed flat, the farthest tiles' results reach the collector with +23.8 ps (g_tile[6]) and +14.2 ps
       (g_tile[7]) of setup at SS, and at least +245 ps of hold at FF (run top-08, flat check).
   * - The tile's north edge has too few pin slots for about 860 ``bc_*`` pins on M5 alone.
     - high
     - ``bc_*`` pins on M3 and M5, with the tile's M5 straps kept out of the pin band.
     - At 84 um the north edge has about 1,350 pin places on M3 and M5 for 862 pins (run tile-01). The routed tile
       has no global-route overflow and no router violation (run tile-05). The floorplan check holds pin sides and
       layers.
   * - ``rst_n`` alone moves quads to the other table bank, which software may be rewriting.
     - high
     - The master bank select stays in the APB registers, and the compute domain reloads it before ``quad_ready``
       rises.
     - Bench run ``reset_clk`` (bank 1 active, reset in mid-traffic, results checked against bank 1).
   * - The primitive-buffer SRAM is typical-only too, so its read timing and hold rest on a typical view.
     - medium
     - Both SRAM types are derated 10% at both corners, and figures resting on them are marked as estimates.
     - The top's sign-off sdc check passes with the SRAMs derated 10% (run top-09), and its slack notes mark every
       path through them as an estimate. Figures marked in the documents.
   * - ``SEARCH_WIDTH`` = 16 would reload a tile's capture registers while the tile still searches its quad.
     - low
     - The RTL supports 32 and 64 only and rejects any other value at elaboration.
     - Elaboration with 16 fails in Verilator and in synthesis' reader with "unknown module
       'search_width_must_be_32_or_64'" (seen once while the tile was written).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - failing case
     - severity
     - fix
     - test or run
   * - ``presetn`` alone with bank 1 active and bank 0 half rewritten. If the compute copy followed a reset master, new
       quads would read bank 0. If it kept 1 while the master read 0, software would rewrite the bank in use.
     - high
     - After ``presetn`` alone the APB domain reloads its master from the compute copy before the first access
       completes. Bank 0 is the default only when both domains have been reset.
     - Bench run ``reset_apb`` (CTRL read in the first cycle after the reset expects 1, quads stay on bank 1), and
       ``reset_both`` (bank 0 after both).
   * - A reset synchronizer's output clears asynchronously at any point of a cycle, so two control registers can see
       the reset a cycle apart, for example a table write enable set while its address register clears.
     - high
     - Each synchronizer's output passes two plain flops on the same clock, and every synchronous reset and clock-gate
       enable comes from the second, so both edges are timed.
     - The top's sign-off crossings check passes (12 of 12 items) and its timing holds the reset paths, recovery and
       removal included, in both modes (run top-09). Bench run ``reset_clk``.
   * - The top's IR-drop budget had no load for the eight tiles, which hold most of the cells.
     - medium
     - At the top, each hardened tile is counted with the power of its own sign-off run on the top's workload, which is
       sign-off's default for a hardened block. The top's straps and feed pitch are sized for the total.
     - The top's sign-off IR drop, with each tile counted at the 6.7 mW of its own run and each SRAM at 3 mW (an
       estimate), is 0.50% on VDD and 0.53% on VSS against the top's share of 1.5% (run top-09).
