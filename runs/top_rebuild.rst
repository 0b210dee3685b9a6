Top rebuild from the frozen RTL
===============================

Run T2 (:doc:`top_route_closure`) was built stage by stage while its scripts changed, on a netlist synthesized
before the RTL freeze. Run T3 is the top rebuilt from a clean clone at the frozen RTL: ``make
signoff-partition``, which rebuilt the partition with the figures of run P2, and then ``make top-eco`` on 8
threads with the partition views that the first target wrote. The floorplan and the post-route repair were run
again in that clone as the fixes below went in, each from the committed scripts of its step, so that the layout is
that of the flow of commit bf34c89. The sign-off run is ``signoff run signoff/knifefish.toml -j 10 --record`` at
commit bf34c89, and the flat timing ``make flat-timing`` with both levels' sign-off extraction.

Global routing went round the die
---------------------------------

The first rebuild ended global routing with 2 of 811,275 edges over capacity next to the ring SRAM block::

  Metal3          185500         74089           39.94%             1 /  0 /  1
  Metal5          285140         73697           25.85%             1 /  0 /  1
  [ERROR GRT-0116] Global routing finished with congestion.

Its demand was 10% above T2's (235,209 against 212,528 edges). With 100 negotiation rounds in place of 30 the
overflow cleared, but the repair after global routing then stopped on 15 wire buffers that it could not legalize
(DPL-0036). A scratch session that repeated the repair on the same database printed where they stood::

  WIREBUF wire11006 1076.64 669.06 net11006 net11005
  WIREBUF wire11008 1272.0 7.56 net11008 net11007
  WIREBUF wire11011 2185.44 223.02 net11011 net11010
  WIREBUF wire11013 2185.44 1001.7 {edge_hi_in\[5\]} net11012

Edge strips between partitions 2 and 3, and some scan nets, ran from the spine down the channel between the
partitions, east along the south margin and up the east margin, about 3 mm where the spine takes 1.1 mm. Neither
the channel nor the margins have rows. The short walls across the north and south margins, on Metal3 and Metal5,
did not stop the global router.

``flow/knifefish/macro_placement.tcl`` now closes each mouth of the channel and of the west and east margins with a
wall 15 um high on the vertical layers, which fills two global-routing cells. With the west and east margins closed
on TopMetal1 too, no wire can leave the spine and come back. The channel's walls leave TopMetal1 open: the first
try closed it, cut the supply stripe that joins the spine's grid to the partitions' grid, and the final report
stopped on ``[ERROR PSM-0069] Check connectivity failed on VDD``. The channel's empty rows are taken out in
``flow/knifefish/tapcell.tcl``, so that no strap has to cross the walls to reach them. The demand fell to 219,572
edges with no overflow, and the repair placed every buffer::

  Total           815445        219572           26.93%             0 /  0 /  0
  [INFO RSZ-0038] Inserted 65 buffers in 45 nets.

Detailed routing ended with no violation after two antenna repair rounds.

Post-route repair
-----------------

T2's last electrical misses were nets that antenna repair and routing left over their slew or capacitance limit,
and the flow had no step after routing to mend them. ``make top-eco`` (``flow/knifefish/eco.tcl``) now runs on the
final database. It reads the final report's extraction at both corners, repairs slew and capacitance with 20%
margins, splits each net that still misses a limit with a buffer beside its driver and one halfway along its
routed wire, repairs setup and hold with 0.1 ns and 0.05 ns margins, legalizes the new and resized cells around the
others, and routes again only the nets on a changed cell, the nets whose wires cross one, and the H-tree trunk from
its own guides. The final report and the layout of the repaired database are written to ``build/knifefish/eco``,
which sign-off reads.

Three tool traps shaped it:

* With guides left on every net, the detailed router routed the whole design a second time over the kept wires
  (158,248 violations in its first round). Guides stay only on the nets to be routed again.
* An extraction in the repair's own session left kept wires that the detailed router read as diagonal
  (``DRT-1010 Unsupported non-orthogonal wire``) and stopped. The repair reads ``6_final.spef`` instead.
* Antenna repair takes the wires off the nets of the cells that its diodes push aside, and those nets had lost their
  guides. They get back the guides saved before the stage, and the stage stops if any net is left without wires.

On T3 the repair found one net that ``repair_design`` had left alone, a DAQ select net that the router took round
the SRAM block (310 fF and 4.2 ns of slew at sign-off, against 300 fF and 2.5 ns), which made sign-off's setup
-0.396 ns::

  ECO: slow setup WNS -0.027 ns TNS -0.027 ns, hold WNS -0.007 ns TNS -0.007 ns
  ECO: before the repair, 2 slew and 0 capacitance violators
  ECO: split u_daq_readout/_2240_ at (1303.93, 1390.2)
  ECO repaired: slow setup WNS 0.154 ns TNS 0.000 ns, hold WNS 0.142 ns TNS 0.000 ns
  ECO repaired: fast setup WNS 2.479 ns TNS 0.000 ns, hold WNS 0.054 ns TNS 0.000 ns
  ECO: repair changed 12 cells
  ECO: 181 nets to route again

The lines above read the nominal extraction, which sign-off scales by 1.12 at the slow corner and 0.88 at the fast
corner.

Results
-------

Sign-off, functional and shift modes at the slow, typical and fast corners, extracted parasitics, 5% OCV:

================================================  ===================  ===================
Figure                                            T2                   T3
================================================  ===================  ===================
RTL                                               before e9c083f       e9c083f (frozen)
Verdict                                           FAIL (rtl,           OPEN (port buffers)
                                                  electrical)
Checks passed                                     28                   28
Setup WNS, func, slow                             +0.095 ns            +0.124 ns
Hold WNS, worst corner (fast)                     +0.007 ns            +0.041 ns
Pins over slew or capacitance, slow               1 and 1              0 and 0
Global route demand, overflow                     212,528, 0           219,572, 0
Detailed route violations, DRC, LVS               0, 0, clean          0, 0, clean
Logic cells, placed cells                         11,042, 18,150       11,036, 18,315
Standard-cell area                                345,273 um2          348,129 um2
Static IR drop                                    0.162%               0.157%
Detailed route time                               41 min (4 threads)   48 min (8 threads)
================================================  ===================  ===================

Flat timing of both levels closes on T3 with run P2's partition: setup +0.124 ns and hold +0.183 ns in the
functional mode at the slow corner, hold +0.041 ns at the fast corner, and the shift mode with more room. The
latest clock sink arrives at 2.824 ns (limit 5.1 ns) and the spread over all sinks of both levels is 0.751 ns
(limit 0.8 ns). The targets that sign-off does not measure pass on T3 (``make target-clock-taps``,
``target-hold-buffers``, ``target-channels``, ``target-topmetal2`` and ``target-ir-drop``): the four taps arrive
within 4 ps at the slow corner and 1 ps at the fast corner, hold buffers take 2.52% of the top's cell area, the
channel is 40 um, no TopMetal2 line is too close to a wide one, and the static drop of both levels adds up to
0.221% on VSS.

Open
----

* ``electrical``, port buffers: the 576 strip ports go straight to their partition pins, and the 10 um margin
  between the partitions and the die edge has neither a row nor a supply for a buffer. It stays in
  ``signoff/pending`` until the floorplan gives the margin both.
* The repair reads the nominal extraction with fixed margins rather than sign-off's corner extraction, and a net
  that misses its limit by less than the margin at the nominal extraction is not split.
* ``make signoff`` as one command ran on the built tree, not from an empty build folder; see the README.
