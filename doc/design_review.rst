Rincara-CBC design review
=========================

The plan was read by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported
only faults they could show. A second reading of the plan and the
requirements added cases S1 to S6, also on paper. Every row gives the failing
case, its severity, the fix now in the specification, and the test or run that
covers it. "Open" in the last column means that the covering run has not been
made yet. The runs table in runs/ shows which runs have been made.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a register at both edges of each tile, a window marker reached
       tile 5 at cycle 11 instead of 6, and the gather's 5 - k delay left
       lanes 0 and 5 five slots apart. Latency grew to 40 of 41.
     - high
     - One chain register a tile, at the west edge, driving ``chain_out_*``
       across the tile. The response chain has its one register at the east
       edge.
     - Bench runs ``alignment`` (lanes under ``dac_frame``, dither phase of
       every lane) and ``workload`` (latency figure).
   * - R2
     - Response words had no kind or index. A read answer arriving during a
       window's 36 records became a 37th record, and reads to tiles 5 and 0
       came back swapped.
     - high
     - Response word with data, kind bit and 6-bit tile and channel index.
       Records written by index. One read outstanding.
     - Bench run ``reads_during_records``.
   * - R3
     - Lanes 3 to 5 had one more gather stage than lanes 0 to 2, so the two
       groups showed channels c and c + 1 under one frame strobe.
     - medium
     - Two top stages for every lane, then 5 - k cycles for the chain.
     - Bench run ``alignment``.
   * - R4
     - In shift mode the tile took its reset from the chain reset register,
       itself in a chain. The first 0 shifted through it cleared the next
       tile in mid-shift.
     - high
     - In test mode the tile takes its reset from ``test_rst_n``, driven from
       ``rst_n``.
     - Scan shift simulation through every chain of both routed levels,
       with patterns that hold 0 in the reset registers. Passes, and fails
       when the tile's reset select is stuck on the chain register.
   * - R5
     - The response chain cannot stall but feeds a queue the fabric can back
       up, so the response to read D + 1 was lost. Reads of tiles 6 and 7 got
       no answer and a broadcast read got six.
     - high
     - One read outstanding, forwarded only with room for its answer. The
       bridge answers absent tiles and broadcast reads with an error, and
       tiles answer absent registers with the error word.
     - Bench run ``backpressure``.
   * - R6
     - Nothing bounded the command increment. With the range edge at 16,384,
       a command of 16,000 and an increment of 9,000, one step back gave
       20,904, and later updates wrapped the command.
     - medium
     - Increment saturated to plus or minus 4096, add and range check at 18
       bits, range at least one cycle wide, command held to 16 bits.
     - Model self-test and bench run ``range_edges``.
   * - R7
     - The window length took effect at the next window and the error shift
       at once, so going from 2^16 to 2^10 scaled a whole window 64 times too
       large.
     - medium
     - Window settings are shadowed and load together on a marked window
       end.
     - Bench run ``shadow_change``.
   * - R8
     - A compute reset alone withdrew a word offered on ``cfg_out``, and a
       fabric reset alone left a readback pushing stale words.
     - medium
     - The offered word stays until taken. The fabric reset aborts the
       readback and the outstanding read in the compute domain. Minimum reset
       lengths cover the abort.
     - Bench runs ``reset_compute``, ``reset_fabric`` and ``reset_both``.
   * - R9
     - The top reached 52% only by counting the empty strip and a cell area
       from before the tree and repair. The west part was at 64 to 74%.
     - high
     - Top area counted after tree and repair. Utilization measured over the
       placement region, with the west region about 440 um tall.
     - Utilization check on each placed top.
   * - R10
     - Four SRAMs (1,666.56 um) and a gap for the bridge did not fit the west
       half, and the bridge's queues did not fit a 108 by 119 um gap.
     - medium
     - Two pairs with a gap of at most 100 um holding only the pins and their
       registers, the bridge below the gap.
     - Floorplan check of the placed top.
   * - R11
     - 12.5 um beside tile 0 gave 52 tracks for about 96 chain and response
       wires.
     - medium
     - 60 um west margin for the chain and response wires. The margin has
       no rows yet, so the top's registers stand above tile 0 rather than
       beside its pins.
     - Global route of the top: no overflow.
   * - R12
     - Hold on a short hop between tiles is set by OCV on the unshared clock
       paths, leaving -0.05 to +0.04 ns at the fast corner.
     - medium
     - Each hop crosses the sending tile, each tile's ``scan_out`` leaves
       through a lockup latch, and the top's hop into tile 0 is repaired at
       the top. See also S5.
     - Flat hold timing at fast and slow passes (worst +0.051 ns at fast).
       The comparison of the tile's Liberty views with flat timing is still
       open (listed in the pending list).
   * - R13
     - At 7 channels a tile the capture buffer needs 1,100 words, more than
       four 256 x 32 SRAMs hold.
     - medium
     - The design supports 5 and 6 channels a tile, and is built at 6.
     - Size decision after the first synthesis, in the specification's
       Sizing section.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The marker that loads a new error shift also dumps the old window's
       sum, which the phase loop scales some cycles later. Going from 2^16
       with shift 16 to 2^10 with shift 10, the old sum was scaled by 10 and
       a command step of 40 became 2,560 in every channel. A model written
       from the same sentence made the same mistake.
     - high
     - The dump of a window is scaled with the shift that was in use during
       that window. A shift loaded on its end marker applies to the next dump
       (Function section of the specification).
     - Model self-test of this exact change, and bench run
       ``shadow_change``.
   * - S2
     - If the DAC output delay counted from the clock port, 3.73 ns at the
       slow corner would have to hold the clock's insertion delay as well as
       clock-to-output, and could not.
     - none
     - Not a fault of this design: the port budgets count from the mean
       clock arrival at the port registers, and the serializer is clocked in
       step with them, which the integration notes ask of the chip.
     - The sign-off's clock check, which holds port registers near the mean
       arrival, and setup on ``dac_*`` at the slow corner: both pass on the
       routed block.
   * - S3
     - The window length lives in the top and the error shift in the tiles,
       so a change took two packets, and a marker between them gave one
       window scaled 64 times wrong.
     - high
     - A commit request. Shadowed settings load only on the window end that
       carries the load flag after a commit.
     - Bench run ``shadow_change``.
   * - S4
     - A compute reset alone cleared the compute-side pointer at once. If the
       fabric side saw the pointer before the reset, it offered a stale word
       on ``cfg_out``, and by the valid/ready rule that word then had to be
       taken.
     - high
     - Pointers cross through three synchronizer stages and the reset flags
       through two, so each side sees the other's reset no later than the
       pointer change it causes, and stops first. Simulation has no
       metastability, so the stage counts are the guarantee.
     - Bench run ``reset_compute`` with the response queue emptied and its
       pointers away from zero, and the crossings check on the netlist.
   * - S5
     - A hop between tiles must absorb 0.57 ns of skew and margin at the fast
       corner and 0.79 ns at the slow one, far more than 600 um of wire, and
       the channels between tiles carry no placement for repair.
     - high
     - The tile's chain and response outputs carry a minimum-delay budget in
       its constraints, so hold delay is built inside the tile.
     - Flat hold timing across the tiles at fast and slow: passes.
   * - S6
     - Tile 5's lockup latch drove ``scan_out`` directly, launching on the
       falling edge and missing the 8 ns shift-mode output delay by 1.2 ns or
       more.
     - medium
     - Each chain ends in a rising-edge scan flip-flop of the top in the
       strip above tile 5, which drives ``scan_out``.
     - Shift-mode timing of ``scan_out`` on the routed block: passes.

Closure
-------

These cases were found after both levels first signed off, by rereading
the requirements against the layout, the checks and the bench. They
changed the floorplan, the bench, the documents or the checks, never the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - The notch started 65.5 um above the tiles, so the strip took a band
       5.5 um tall of the serializer's corner. The floorplan check asked for
       the notch at or above 60 um, the wrong way round, and passed.
     - medium
     - Notch at the last track at or below 60 um (59.64 um). The strip keeps
       the rows whose top rail clears the notch by its via stack's reach and
       TopMetal1's spacing (14 rows), and the grid stage fails on a strip
       rail without a stack. The check wants at most 60 um.
     - Run 7, and the outline check in CI, which failed on the old outline.
   * - C2
     - A lost reset showed in no run. The bench's resets fell where the
       flip-flops in question held 0, and its only start state was the
       simulator's, so five mutants of the tile survived.
     - medium
     - Resets at random points in sample and response traffic, a read in
       the first cycle after each reset, the DAC bus checked from the
       release, a first-window check, and the reset runs from random
       register contents in the simulator. Four survivors are shown to
       change nothing at the ports (bench README).
     - Bench runs ``reset_compute`` and ``reset_both``, and
       ``bench-random-start`` in CI and ``make signoff``.
   * - C3
     - A read of ``COMMAND`` taken in the cycle of the phase loop's update
       had no stated outcome, and nothing tested the last-channel compare
       that starts a tile's records.
     - low
     - The interface states that such a read returns the value from before
       the update, and the specification when a tile's records leave. A
       directed case races reads of channels 4 and 5 against the update.
     - Bench run ``reads_during_records``.
   * - C4
     - ``START_WINDOW`` and the window length written while windows run were
       untested, and the latency figure came only from windows without a
       change.
     - low
     - The bench checks the started state against the register at each
       window end. The workload stops, starts and lengthens windows mid-run,
       so the latency figure covers them.
     - Bench runs ``workload``, ``alignment`` and ``random``.
   * - C5
     - The tile's typical view was compared with flat timing only by hand,
       and the stricter antenna deck was run on an earlier GDS only.
     - low
     - Both are in ``make signoff``. No gate of either level reaches an
       antenna ratio of 200, before or after the notch moved.
     - Run 8.
   * - C6
     - The block's SDC sources a helper of the sign-off installation and
       computes its port budgets in the session, which the chip's owner
       cannot run.
     - medium
     - The hand-off SDC of each mode is written with every number resolved
       and checked in fresh timer sessions against the sign-off's slacks.
     - ``make handoff-timing``, in ``make signoff``.

DAC safe word change (release 1.1)
----------------------------------

The change request for ``DAC_SAFE`` was read once before it was filed, and
the five faults found then (E1 to E5) are folded into its wording. Before
the patch was written, the specification and the ECO plan of commit
``399ccf3`` were reviewed by one reader given only the requirements, the
specification and the plan, who worked concrete cases through them (D1 to
D11). Every fix below is in the specification, the RTL patch or the ECO
script of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - No bound from the write to the first held frame could hold: a
       readback ahead of the write keeps the bridge busy for about 2,900
       cycles, and forever while ``cfg_out_ready`` is low.
     - high
     - The bound is given with no request ahead, and the interface says what
       each request ahead adds. A read after the write confirms it.
     - Bench run ``alignment`` (bound over clock phases), ``backpressure``
       (write behind a readback with ``cfg_out_ready`` low).
   * - E2
     - A ``[frozen]`` keep list without ``clock_tree`` could not pass: added
       flip-flops match no change, and swept gates are removed start cells.
     - medium
     - ``clock_tree`` is kept, and ``except`` names the added flip-flops,
       the added clock gates and the swept 1.0 gates.
     - The ECO's sign-off (frozen), and the swept-list check in
       ``make signoff``.
   * - E3
     - A compute reset that ended hold at once put about 8 cycles of live
       words on every lane and split a frame.
     - high
     - The park lasts until the reset's words fill the gather; the held
       state changes only on a clock edge.
     - Bench run ``reset_compute``.
   * - E4
     - CI's lock check on a patched copy of ``rtl/`` fails on every landing.
     - medium
     - The ECO's configuration runs from the checkout and names the patched
       files under ``build/``.
     - CI.
   * - E5
     - Hold cannot be in effect in shift mode, where every flip-flop is on a
       chain.
     - low
     - Hold is defined for functional mode; the DAC ports carry scan data in
       test mode.
     - Scan shift through every chain of the ECO netlist.
   * - D1
     - The load edge was said to come from lane 0's last delay stage, which
       would load hold at u and tear every frame that starts or ends hold.
     - high
     - The specification names the stage two registers ahead of the output
       register (the RTL takes it).
     - Bench run ``alignment`` (write in each of the six frame cycles).
   * - D2
     - The 12-cycle bound had no stated derivation and no margin for the
       synchronizer's extra cycle.
     - medium
     - Derived stage by stage in the interface: 11 cycles, or 12 when the
       first synchronizer stage misses (the first text said 12 and 13; the
       bench measured 11).
     - Bench run ``alignment`` (11 cycles at most over 39 changes). The
       synchronizer's extra cycle is not exercised.
   * - D3
     - With no reset on the held state, the bus is unknown after power-up or
       a shift, for longer than the interface said.
     - medium
     - The first load now comes 10 edges into the reset, and the interface
       says the bus is undefined until then.
     - Four-state runs of the RTL and the ECO netlist; sign-off gate
       simulation from random starts.
   * - D4
     - The asynchronous clear of ``DAC_SAFE`` and of the counter reached the
       held state's data and enable with no timing relation to its load
       edge: a reset just before it could end the park onto live words or
       mix two words.
     - high
     - ``DAC_SAFE`` and the reset history take a copy of the compute reset
       synchronized on both edges and change on clock edges only.
     - By construction (no asynchronous path into the held state); bench
       run ``reset_compute`` at each frame phase.
   * - D5
     - The keep list had no room for the new clock gate, whose 17 sinks
       exceed the fanout limit, and a gate below a leaf adds latency.
     - medium
     - The gate and its clones are excepted by name; the ECO clones the gate
       for each six sinks and hangs new sinks on 1.0's leaves near the
       median latency, gates 0.3 ns earlier.
     - The ECO's sign-off (frozen, clocks) and the clock check.
   * - D6
     - The read select of the request queue is copied for all 17 bits of
       ``DAC_SAFE``, so the estimate of 700 cells added is low.
     - low
     - The goal stays at 1,050 from the plan's estimate; the record gives
       the count by group.
     - The ECO's sign-off (goals).
   * - D7
     - The bound assumed no flush in the 63 cycles before the write, but the
       interface did not say what a flush is, nor the first write after a
       reset.
     - medium
     - The interface names the flush (while either reset is seen) and gives
       63 + 12 cycles for the first write after a reset.
     - Bench run ``reset_compute`` (first write after the reset).
   * - D8
     - A write in flight at a fabric reset had no stated outcome.
     - low
     - The interface gives the window in which it may be lost or carried
       out, and that a read of ``DAC_SAFE`` shows which.
     - Open: no run sends a write into a fabric reset. ``reset_fabric``
       covers a fabric reset during hold and the first write after it.
   * - D9
     - A readback ahead was said to add about n - 8 fabric cycles; it is
       about n - 3, and other additions were not bounds.
     - low
     - Corrected, with bounds for a write, a commit and a top read.
     - Bench run ``backpressure``.
   * - D10
     - The counter's reasoning gave lane 0 seven stages (eight with the
       output register) and left its first load edge one cycle ambiguous.
     - low
     - The counter became an 8-cycle history of the reset with the first
       load at edge a + 10; the specification gives the fill (9 edges).
     - Bench run ``reset_compute``.
   * - D11
     - The plan did not say against which 1.0 netlist cones are compared;
       against the routed one, every repaired cone would count as changed.
     - low
     - Against 1.0's synthesized netlist, which make rebuilds. The script
       stops on any register whose function changes without being named.
     - The ECO's edit step in make.
