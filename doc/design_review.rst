=============
Design review
=============

The plan was reviewed once before design work, by reviewers who had no part in it and saw
only the requirements and the plan. Each finding below is a concrete case that broke the
plan. The plan was corrected for every finding marked fixed, and each row names the bench
run or flow run that covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A lone 8x8 uni coded unit, all hits, with no command after it. By cycle 25 the queues,
       the reads and the output buffer are empty while Y1 to Cr are still in the filters, so
       an idle rule based on them closes every gate and ``pred_last`` never comes.
     - high
     - Fixed. Idle requires every accepted command to have delivered its ``pred_last`` beat
       and no read to be outstanding (a command counter in the top level).
     - ``test=lone_cu``; the idle part of ``test=workload``
   * - 2
     - Unit idle with all gates closed, software rewrites picture slot 3. The tag array gets
       no clock, old slot-3 tags stay valid and the next command hits stale samples. A core
       reset while idle is lost the same way.
     - high
     - Fixed. The synchronized core reset and a pending register request open the unit
       gates.
     - ``test=config``; ``test=protocol_cases`` (flush across the end of a unit)
   * - 3
     - ``clk_csr_en`` with the AXI4-Lite budget of 900 ps leaves 29 ps for the buffer, wire
       and early gate clock ahead of the clock gate that makes ``clk_csr``.
     - high
     - Fixed. ``clk_csr_en`` is a core-clock input with the adjacent-stage budget of 350 ps,
       and its gate sits by the west pins.
     - gating check of ``u_csr_clock_gate`` in placed timing, both corners
   * - 4
     - Bi 16x16, all hits. One in-order queue holds L1 chroma behind L0 chroma's 7-cycle read,
       delaying the next group's Y0 to 51 cycles for 8 subblock-directions (6.4 each).
     - high
     - Fixed. Separate in-order luma and chroma queues after lookup.
     - ``test=workload`` (all-hit bi part, ``bench_subblock_cycles`` at most 6.0)
   * - 5
     - The kit's Liberty of the macro carries 1.345 pJ per clock edge and 129 uW of leakage, so
       each SRAM counted 8.5 mW instead of 3 mW and the IR check was judged at 2.9 times the
       stated current.
     - high
     - Fixed. The flow generates a run-time view of the macro with its timing and no power
       figures, and each SRAM counts 3 mW from the limits.
     - sign-off power report (macro power 27 mW) and IR drop run
   * - 6
     - A lookahead of 8 descriptors (48 cycles) hides none of a 100-cycle fabric latency; at
       6.9 M fills per second each fill would stall about 100 cycles.
     - high
     - Fixed. Luma queue of 32 and chroma queue of 8, covering a 48-beat fill behind up to
       128 cycles of fabric latency, which the integration notes require of the fabric.
     - ``test=miss_stream`` (cycles per subblock-direction at most 8); it fails at 16.2,
       bound by one burst per 4 cycles at 32 outstanding, and is listed as open
   * - 7
     - The last tile column of a 7680-wide picture starts at byte 15,336 of a 15,360-byte row.
       Its second beat lies wholly outside the row, and on the last rows outside the plane.
     - medium
     - Fixed. Reads are clipped to the picture, and a row whose valid bytes lie in one beat
       is read as a single beat.
     - ``test=edges`` (every AR address checked against the planes)
   * - 8
     - Leaf clock gates inferred from enables get their test enable tied low, so in shift a
       register behind such a gate is clocked only when its enable flop shifts a 1.
     - medium
     - Fixed. Every clock gate is the kit's ICG behind ``clock_gate`` with its test enable on
       ``test_mode``; synthesis infers none.
     - scan shift simulation through every chain; the floorplan and scan check counts gates
       whose test enable is not ``test_mode``
   * - 9
     - Lanes working per subblock take ceil(36/lanes) cycles, so seven lanes give the same 6
       cycles as six, and six lanes sit exactly on the goal, so one lost cycle per group fails.
     - medium
     - Fixed. The lanes take the filter outputs as one stream across subblock boundaries.
     - ``test=workload`` at the chosen lane count
   * - 10
     - ``cells = 102000`` lets the synthesized netlist reach 153,000 cells, three times the
       estimate.
     - medium
     - Not changed. The limit is a ceiling at twice the estimate, because synthesis settings
       alone move the count by about half. The planned size is held by the cell count per
       unit, reported against the estimate at every synthesis.
     - cell count per unit in ``runs/`` and the README
