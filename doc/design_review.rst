Design review
=============

The plan was reviewed twice against the requirements before the RTL was written, by readers who
worked concrete cases through it. Each row below is a case that broke the plan as it then stood,
with the change that followed and the run that covers it. Bench runs are named by their plusargs
(``+test=NAME``) and described in the verification section of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fill overtakes a read. A descriptor for buffer 0 is accepted while no context on that
       buffer is live, and the registered ``fill_ready`` still admits the next brick's first beats,
       which overwrite addresses that the new ray is about to read. A descriptor waiting in the
       input stage behind a full context table is invisible in the same way.
     - high
     - A descriptor references its buffer from its transfer at the pins until its last read, and a
       fill beat waits in the fill queue for every older reference. A descriptor and a beat in one
       cycle: the descriptor is the older.
     - ``ordering``, with the SRAM model failing on a read and a write of one address
   * - 2
     - A read overtakes a fill. The last beat of a brick and a descriptor reading the same address
       are accepted one cycle apart, and the descriptor's read meets the write in the same cycle or
       returns the old voxel.
     - high
     - A descriptor does not issue until every older fill beat for its buffer has been written.
       Other contexts go on.
     - ``ordering``
   * - 3
     - The register handshake replays an access after a reset of one domain, or performs a spurious
       one from cleared hold registers, and a short core reset can be missed.
     - high
     - Four-phase handshake idling low, with a core-side ready flop, SLVERR while ready is low, and
       hold registers without reset.
     - ``reset_core``, ``reset_axi``
   * - 4
     - A configuration write moves a slot under a live ray, and face flags written during a fill
       split a brick between old and new flags.
     - high
     - Staging registers and a per-slot committed copy that becomes active only with the slot's next
       miniblock (0, 0, 0) (rows 10 and 11 refine this).
     - ``config``
   * - 5
     - The outline cannot be 1.6:1 at 52% utilization with one row of eight macros along the north
       edge: the row is at least 3359.6 um wide, so a 1.6:1 core is about 2.1 mm tall and the
       utilization falls to about 15%.
     - high
     - Not fixed. The single row, its pin direction and the 52% start are kept, and the aspect ratio
       is an open item, measured on every floorplan. The arithmetic is in the plan's floorplan
       section.
     - floorplan check in CI (prints the aspect ratio)
   * - 6
     - SRAM input hold fails at the slow corner (0.85 to 0.95 ns asked against 0.37 ns of flop
       clock to output).
     - medium
     - Hold repaired at both corners, with delay on each SRAM input near its source.
     - sign-off timing, hold at slow and fast in both modes (not yet run)
   * - 7
     - A bank-local address register would push the latency to 15 with no margin.
     - medium
     - The issue register drives the SRAM address pins directly.
     - ``latency``
   * - 8
     - An outline sized before scan replacement starts placement near 56%.
     - medium
     - 52% is measured at floorplan on the netlist after scan replacement.
     - floorplan check in CI
   * - 9
     - Voxel signedness was not stated, so a = 0x7FFF, b = 0x8000, w = 128 gives 0x8000 unsigned and
       0x0000 signed.
     - medium
     - Voxels are unsigned and zero-extended.
     - model unit test, ``features``
   * - 10
     - A commit becomes active while older rays still use the buffer: a fill beat accepted under a
       live ray activated the new origin at its acceptance, although it then waited for the ray.
     - high
     - The committed copy becomes active when the miniblock (0, 0, 0) beat leaves the fill queue,
       after every older reference has ended.
     - ``config``
   * - 11
     - Any fill beat could activate a half-written or next-brick configuration, for example the last
       beat of one brick arriving while the host has written half of the next brick's origin.
     - high
     - A commit register written last, a per-slot committed copy, and activation only by the
       miniblock (0, 0, 0) beat, which is sent first.
     - ``config``
   * - 12
     - A position stepped below zero wrapped to the far side of the volume and sampled the wrong
       face.
     - medium
     - Positions saturate to 0 and 4095 + 255/256 when stepped.
     - model unit test, ``features``
   * - 13
     - The volume size had no effect, so volumes that are not a multiple of 7 read padding at their
       upper faces.
     - medium
     - Each footprint is limited to the level's last voxel, and an upper voxel beyond it is replaced
       by the lower one. The coarse level's last voxel is the fine one shifted right by one bit.
     - model unit test, ``features``
   * - 14
     - After a short core reset, a write could take effect yet return SLVERR, and its late
       acknowledge could complete the next access with stale data.
     - high
     - The core raises ready only after the register interface has confirmed, through a
       synchroniser, that it has seen ready low and dropped its request. The register interface
       sees the core reset only through its synchronised copy of ready, so a request raised on a
       copy from before the reset meets the cleared ready and ends in SLVERR.
     - ``reset_core``; ``make reset-crossing-check``
   * - 15
     - A core reset in mid-traffic can corrupt resident bricks through the SRAM pins, but the plan
       did not declare them lost.
     - medium
     - A core reset leaves all four slots undefined and each must be refilled. The bench's SRAM
       model scrambles its contents on a core reset.
     - ``reset_core``
   * - 16
     - With two fill beats queued, a single "older than the waiting fill" flag per reference made the
       first beat wait for references younger than itself, which in turn waited for that beat.
     - high
     - Per-buffer fill sequence numbers: a descriptor records how many beats for its buffer came
       before it, and each beat leaves only when no live reference has recorded a number at or below
       its own.
     - ``ordering`` (fill, descriptor, fill in consecutive cycles)
   * - 17
     - After routing, the read return's parity register drove the select of every crossbar
       multiplexer over the whole 3.5 mm of the logic area, and setup missed by 0.776 ns at the slow
       corner (run r04). Found by the sign-off run of the routed trial, not by a review. The change
       keeps every port, register and latency, so no new review of the plan was run for it.
     - high
     - One read return slice for each bank, with its own gate and its own copy of the parity and
       replace selects, which only its tap reads. The latency stays at 13 cycles.
     - Bench runs on the RTL and netlists, equivalence, and sign-off timing of runs r05 and r06
   * - 18
     - A reset's assertion could load registers that the other domain reads. The hold gate's
       enable decoded the port's state, and the core's read data gate's enable took the inverse of
       the acknowledge, so a reset that reached one register before another raised the enable for
       a moment. The hold registers could take a write that never transferred while the core
       performed the interrupted one, and ``read_data`` could load a cleared word that the port
       returned with OKAY. Found by reasoning after release 1.4, not by a review.
     - high
     - Each of the two enables is an AND of registers that the reset takes towards 0: the port's
       ``idle`` flag and the inverses of its synchronisers, and the core's ``ready``,
       ``request_sync`` and ``unacknowledged``.
     - ``make reset-crossing-check`` on the RTL, ``make reset-crossing-final`` on the routed
       netlist; ``core_reset`` and ``make crossing-check`` for reads across a core reset
