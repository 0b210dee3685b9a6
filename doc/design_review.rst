Knifefish-LBS design review
===========================

The design was reviewed from its first specification before design work,
and every finding below was shown on a worked case. The specification
carries each fix. R14 to R17 were found later by reading the fixed
specification, and were fixed the same way. R18 was found by reading the
constraints before release 1.0. The last column names the run or
check that must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 22 33 8 32 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Histogram read and write meet on one word
     - A strip served in the last slot of one crossing and the first of the
       next, with the same phase, makes port A read word 177 on the edge where
       port B writes it. A clear against a bin read does the same. The macro
       has no conflict handling and its model hides the conflict.
     - serious
     - Port A does not read in a bypass cycle. Bin reads and calibration are
       refused during a clear.
     - Run ``histogram_same_bin``, assertion in ``sram_2p_512x32``
   * - R2
     - Bypass value wraps, and is stale after a clear
     - With R = 2\ :sup:`32`-1 the bypass writes R+2 = 1. After a clear the
       first update of the last bin written takes the old R+2.
     - serious
     - The half stops and flags overflow when it reads bit 31 set, so nothing
       wraps. The bypass fires only after an update of the same address in
       the previous cycle, with a valid bit cleared by clear, stop and reset.
     - ``histogram_engine`` unit bench: counts near 2\ :sup:`31`, same-bin
       chains, same bin right after a clear
   * - R3
     - Histogram loop has no margin across the SRAM pin row
     - Read data at 6.97 ns derated and ``B_DIN`` setup of -0.74 ns leave
       about 1.8 ns. A saturating increment gathered and fanned out across the
       657 um row needs about 1.84 ns.
     - serious
     - Plain increment and a final bypass mux only, tree root at the row's
       middle, ``A_CLK`` about 0.4 ns ahead of ``B_CLK``.
     - Placed trial of the engine against the real pins, slow corner
   * - R4
     - SRAM ports shared by engine, bin reads, calibration and clear
     - Run set during calibration makes calibration sum live bins. A clear
       during a bin read writes back a word read for the AHB.
     - serious
     - The register bus refuses with ERROR bin reads and calibration start
       while running or clearing, and run or clear while calibrating.
       Calibration starts only when every partition reports idle.
     - Run ``access_rules``
   * - R5
     - Carried hits use the whole latency limit
     - Offset 20 and phase 15 carry a hit into the next crossing, and its last
       beat leaves 12 cycles after its strobe cycle at D = 0. The three spare
       cycles of the first version did not exist.
     - serious
     - Beat 0 leaves at E6 straight from ``hit_out``. There are no spare
       cycles, and a stage added for timing is paid for on the same path.
     - Run ``latency_carry`` at D = 0 and D = ``DELAY_DEPTH``-1, at most
       12 + 3D
   * - R6
     - Bridge fields change under a one-sided reset
     - ``hresetn`` asserts 3.6 ns before the ``clk`` side samples the held
       fields. Bits on short reset paths read 0 and the others keep their
       value, so a write lands at another address. A main reset during a read
       ends it OKAY with cleared data.
     - serious
     - Hold registers and synchronizer stages have no reset. The ``clk`` side
       captures the fields when it sees ``req`` rise. Accesses end within 12
       cycles. Minimum resets of 32 ``clk`` and 8 ``hclk`` cycles.
     - Run ``bridge_resets``, with register contents checked as well as the
       response
   * - R7
     - Level-1 latency 1 reads a slot not yet written
     - At L = 1 the trigger for crossing *n* is read at E4 or E5, before the
       word is written, so it returns crossing *n*-512.
     - serious
     - L from 4 to 500, with the write slot first in each crossing.
     - Run ``l1_latency`` at L = 4 and L = 500
   * - R8
     - Ring slots not written since reset are read as data
     - A trigger in the first 500 crossings after reset reads a slot from
       before the reset and goes out unflagged. A 12-bit crossing check also
       aliases after 4,096 crossings of backpressure.
     - serious
     - A fill counter marks not-written slots, and the FIFO holds data, not
       slot numbers.
     - Run ``l1_latency`` right after reset at L = 4 and L = 500
   * - R9
     - Event FIFO at long latency holds overwritten slots
     - At L = 500 a slot is rewritten 12 crossings after its trigger, so with
       10 words per event the sixth of eight back-to-back triggers finds its
       slot overwritten.
     - serious
     - The word is copied into an 8-event FIFO in the first read slot after the
       trigger.
     - Run ``fifo_backpressure``: eight triggers at L = 500, ``daq_ready`` low
       for 1,000 cycles
   * - R10
     - Trigger output registers far from their ports
     - Registers in the spine's middle drive about 1 mm, much of it over the
       SRAM block where no repeater fits, leaving about 0.15 ns of the 4.2 ns
       budget.
     - minor
     - Trigger and DAQ output registers in the east strip next to their ports.
     - Top placed timing of the output paths
   * - R11
     - Main reset cuts a DAQ event with no marker
     - A reset after five words of an event leaves no ``daq_last``, and the
       receiver merges it with the next event.
     - minor
     - Word 0 carries the fixed marker 4'hA, and the specification states the
       cut.
     - Run ``reset_mid_event``
   * - R12
     - Partition outline too small after clock tree and repair
     - 16,000 cells are about 330,000 um2 synthesized and 375,000 to 407,000
       um2 after tree and repair, 54 to 58% of a 1,020 um partition's free
       core.
     - minor
     - Size from area: synthesized area times 1.2 at most 52% of the free
       core, giving 1,070 um and a 2,200 x 2,800 um die.
     - First synthesis area and the floorplan check
   * - R13
     - West partitions' pin zone faces the keep-out
     - 105 um of the 290 um pin zone lay over the keep-out, so about 44 nets
       turned inside the channel that carries the clock feed.
     - minor
     - Pin zone from x = 890 to 1,060 in the partition, clear of the keep-out
       in both west placements.
     - Floorplan check
   * - R14
     - First AHB transfer after ``hresetn`` is lost but answered OKAY
     - An address phase in the first ``hclk`` cycle after ``hresetn`` rises is
       accepted by the bus while the synchronized reset still holds the slave,
       so the transfer is never performed and the master sees OKAY.
     - serious
     - The address phase is captured in registers reset directly by
       ``hresetn``, and ``hreadyout`` stays low until the internal reset ends.
     - Run ``first_access``
   * - R15
     - Level-1 latency from strip capture does not match the ring
     - The ring stores hits after the programmed delay. With D = 10 and
       L = 100 the natural read address returns the wrong crossing, and with
       mixed delays no single frame holds the hits of one capture crossing.
     - serious
     - L counts from the frame's crossing number. Delay and carry are not
       compensated, and the specification says so.
     - Run ``l1_latency`` with mixed delays
   * - R16
     - Window and calibration result could refer to different phases
     - With offset 8 and raw phases 10 to 13, calibration returns start 10,
       but a window on the aligned phase (18 to 21) at start 10 rejects every
       hit.
     - serious
     - The window compares the raw phase, the same phase as the histogram.
     - Run ``calibration``
   * - R17
     - ``l1a`` has no sampling cycle within the crossing
     - A level-1 source that holds ``l1a`` for all three cycles of a crossing
       gives three triggers if every cycle is sampled, and three such accepts
       in a row overfill the 8-event FIFO. A one-cycle pulse outside the
       strobe cycle is lost if only that cycle is sampled.
     - serious
     - ``l1a`` is sampled only in an accepted strobe cycle, giving at most one
       trigger per crossing, and the specification says so.
     - Run ``l1_latency``: ``l1a`` held for three cycles, and a pulse in the
       second cycle only
   * - R18
     - ``scan_en`` is timed in no mode
     - The functional mode holds ``scan_en`` at 0 and the shift mode held it
       at 1, so no sign-off session timed the scan enable tree (about 5.4 ns
       deep in each partition) to the scan select pins and clock-gate test
       enables, nor the capture edge after ``scan_en`` falls with
       ``test_mode`` high. The functional constraints said that the shift
       constraints timed it.
     - serious
     - The shift mode holds only ``test_mode`` at 1 and times ``scan_en`` as an
       input of the 40 ns shift clock, with 10 ns at the top's pins and 20 ns
       at the partition's. The top's ``clk``-``hclk`` exceptions start at the
       registers, so ``scan_en`` keeps its checks at the ``hclk`` chain.
     - Sign-off's shift timing at both levels, and the ``scan_enable`` group
       of flat timing

Release 1.1
-----------

The strip mask of release 1.1 was reviewed twice before its RTL was
written. The plan of the change gave E1 to E5, and a review of the
specification text, which worked concrete cases through it cycle by cycle,
gave M1 to M8. Release 1.1 was an ECO on release 1.0's layout, and the
fixes and checks that name the ECO held for it. Release 1.2 builds the mask
from the RTL in a new run, where sign-off's ``clocks`` and ``slack`` and
flat timing cover M4, and ``make scan-check`` covers M3.

.. list-table::
   :header-rows: 1
   :widths: 5 22 33 8 32 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The top has no layout of its own to compare
     - A ``[frozen]`` start that is the final layout itself compares nothing,
       and the top's GDS holds the partition's GDS, so a top without an ECO
       stage of its own would hand off release 1.0's partition.
     - serious
     - The top gets its own ECO stage and folder, which reads release 1.0's
       routed top with the patched partition's views and writes the top's
       database and GDS with the patched partition inside. Its ``[frozen]``
       start is release 1.0's top DEF.
     - ``make strip-mask-top``, sign-off's ``frozen`` check at the top
   * - E2
     - The mask cases have no run of their own
     - The bench has twelve runs at most and the partition's design has
       twelve. An ``[[extra_bench]]`` does not count at a release, where the
       partition scores 26 of 30 mutants against 85%.
     - serious
     - The mask cases go into the existing runs.
     - Runs of the patched bench, mutants at ``--release``
   * - E3
     - ``access_rules`` breaks under the mask
     - The run writes all ones to a ``STRIP_CFG``, which now sets MASK, and
       expects bit 15 to read 0 and the strip's hits afterwards.
     - serious
     - The patch changes the bench's register model and the reference model.
     - Run ``access_rules`` of the patched bench
   * - E4
     - An ECO round out of order leaves broken wiring
     - Fill left in place blocks the new cells, a re-connected net that keeps
       its old wires is routed over them, and antenna diodes placed after the
       fill find no room. Only TopMetal1 can be held as a layer.
     - serious
     - The stage removes the fill first, destroys the wires of every net whose
       pins changed, the re-stitched scan nets included, repairs antennas and
       routes again before it fills, and holds TopMetal1 alone.
     - ``make strip-mask-partition``, sign-off's ``frozen``, ``antenna`` and
       ``drc``
   * - E5
     - The new flops hang on the latest clock nets
     - Release 1.0's latest clock sink is a strip configuration flop, on the
       gated nets where the mask flops go, and skew has 37 ps left.
     - serious
     - Each mask flop is placed among the flops of its own strip's gated
       tree and goes on the nearest leaf of that tree with room under the
       fanout limit. The stage reports the sink arrivals before the patch and
       at its global route. The latest sink stays a release 1.0 flop, but the
       ECO's routing makes the partition's whole clock later, and flat skew
       misses (``signoff/pending``).
     - Clock reports of ``make strip-mask-partition``,
       ``make strip-mask-partition-clock-check``, sign-off's ``clocks``,
       ``make flat-timing``
   * - M1
     - The storing edge of a write is not tied to a port event
     - A ``STRIP_CFG`` write requested in cycle *t* is stored at the edge that
       ends *t*\ +1. Requests in S to S+2 of frame *n* first mask frame *n*,
       and one in S+3 frame *n*\ +1, which no text said.
     - medium
     - The interface gives the storing edge of a partition write, and the
       first changed frame as the first whose strobe cycle is *t*-2 or later.
     - Run ``cluster_edges`` of the patched bench
   * - M2
     - The frame rule of the trigger output ignores the mask
     - With strip 7 masked and hit, the rule gave bit 7 = 1, and with strips
       6, 7 and 8 hit at C = 2 it removed all three where the design keeps 6
       and 8.
     - medium
     - The rule reads a masked strip as 0 before the cut.
     - Runs ``workload`` and ``cluster_edges`` of the patched bench
   * - M3
     - Scan chains after the ECO are not given
     - The ECO adds 26 scan flops to each partition, and the scan tables still
       gave 897, 897, 897 and 894. The reset that the tester gives after a
       scan test was not stated.
     - medium
     - The specification gives release 1.1's chain lengths and how the flops
       were stitched, and the integration notes add the main reset after the
       last unload.
     - ``make scan-check`` on the ECO netlists
   * - M4
     - The new flops sit on the latest clock
     - One more load on each of the 24 gated strip trees can push the latest
       sink past the skew limit, and the mask flops of strips 0, 1, 22 and 23
       launch the edge ports.
     - medium
     - Each mask flop goes on the leaf with room nearest to its place. The ECO
       record gives the latest sink and the skew before and after.
     - ``make strip-mask-partition-clock-check``, sign-off's ``clocks`` and
       ``slack`` at both levels, flat timing
   * - M5
     - The output valid windows no longer hold
     - With a MASK write stored at E4 of frame *n*, the edge outputs change in
       cycle S+5 and ``hit_out`` in S+7, inside the windows that the port table
       gave.
     - low
     - The port table gives the sampling edges, E4 for the edge strips and E6
       for ``hit_out``, and says when a MASK write can change them.
     - Flat timing of the edge strips and partition outputs
   * - M6
     - One word changes at three pipeline steps
     - A write stored at E2 of crossing *n* gives crossing *n* the old OFFSET
       and window but frame *n* the new DELAY and MASK, and two paragraphs
       gave DELAY different boundaries.
     - low
     - The interface gives each field's step once, with this write as its
       example.
     - Text only
   * - M7
     - A broadcast mask also writes the other fields
     - A broadcast write of strip 5's word masks strips 29, 53 and 77 and
       overwrites their calibrated windows.
     - low
     - The interface says that a broadcast writes the whole word and suits
       strips whose other fields are equal. MASK stays in ``STRIP_CFG``, where
       release 1.1 places it.
     - Run ``workload`` of the patched bench (broadcast mask)
   * - M8
     - The verification material breaks under the ECO
     - The release 1.0 bench and model read bit 15 as 0 after a write of all
       ones, and neither predicts masked frames.
     - medium
     - The patch changes the bench's register model and frame model, and the
       reference model, with a rule for the first masked frame.
     - Patched bench runs and ``tests/test_model.py`` of the patched copy

Release 1.2
-----------

A report against release 1.1 gave S1. A review of its fix, which traced
every histogram SRAM input back to registers and worked resets through the
engine cycle by cycle, gave S2 and S3.

.. list-table::
   :header-rows: 1
   :widths: 5 22 33 8 32 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A main reset moves histogram SRAM inputs between clock edges
     - An engine writes word 177 in cycle *k* (or clears), and ``rst_n``
       falls within about 1 ns of the edge that ends cycle *k*. It clears
       ``write_valid``, ``write_addr``, ``write_bypass`` and ``old_count``
       at once, so ``B_MEN``, ``B_WEN``, ``B_ADDR`` and ``B_DIN`` move inside
       the macro's setup and hold window (slow corner: hold up to 1.03 ns
       on ``B_DIN``) and a word whose address mixes 177 and 0 can take a
       wrong count. Port A is driven the same way. The macro model checks no
       timing, so no simulation showed it.
     - serious
     - Each partition passes the main reset through a 2-stage synchronizer
       to the registers that drive histogram SRAM pins, as a synchronous
       reset, and the data registers among them have no reset. The ring's
       single-port SRAMs stay as they are, and the specification gives why
       no event reads a ring word that a reset disturbed.
     - ``make test-sram-inputs``: runs ``reset_within_cycle`` and ``resets``
       with a watch on every histogram SRAM input, which fails on release
       1.1's RTL and on a copy with the write stage on the asynchronous
       reset; sign-off's ``slack`` on the synchronized reset
   * - S2
     - Registers that the synchronized ones sample still clear at once
     - A CLEAR request sits in the partition's request registers when
       ``rst_n`` falls just before an edge. The data register clears at
       once, so with path skew ``clearing`` takes the clear while
       ``write_addr`` does not, and port B writes a count into word 0 of
       strip 0. In the same way, ``crossing`` and the strip stage registers
       clearing before an E1 edge count a hit in another phase's bin.
     - medium
     - The strip capture, stage and crossing registers, the request's
       address and data, and the top's partition bus write flag, address and
       data have no reset, so only single valid flags cross from the
       asynchronous reset.
     - The register list in the specification's Resets section. A
       zero-delay simulation cannot show the skew, so no run covers it
   * - S3
     - The ring's SRAM inputs move at a reset too
     - The main reset clears ``write_slot`` and the readout's trigger state
       at once, so ``A_MEN``, ``A_WEN`` and ``A_ADDR`` of the ring macros can
       move inside a window, and any ring word, not only the one addressed,
       can be disturbed.
     - low
     - None in the RTL. After a reset every slot counts as not written until
       the ring writes it again, so no event carries a disturbed word as a
       written frame, and the specification says so.
     - Runs ``l1_latency`` (triggers right after reset, not-written flag)
       and ``reset_mid_event``

Two later cases did not hold. One held that the trigger outputs miss their
4.2 ns budget with their registers at the mean clock arrival, and the other
that strip-input hold omits the clock delay ahead of the partition. Both
counted the budget from the edge at the ``clk`` port, but every port budget
counts from the mean clock arrival at the registers, so the output registers
keep 3.87 ns from their own edge and the strip minimum is met at the chip
ports. The partition still holds its strip minimum one tap arrival below
the chip's, as the specification's partition port budgets give.
