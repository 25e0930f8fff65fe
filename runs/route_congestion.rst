Global route: macro channels, gaps and the strip
================================================

The first route of the full flow (run ``route_base`` in the run table, flow of 698444e with the new
stages) had the floorplan of the placed design: macros side by side 20 um apart, both channels
100 um wide, Metal2 to Metal5 held back by 65%, 50%, 15% and 15%. The global route ended with 4,601
tracks of overflow on 2,249 gcell edges, and its detours cost 2.6 ns of setup slack against the
placement's estimate. The detailed router still routed it with no violation, so the overflow was
judged on the global route alone, as the floorplan's risks ask.

The overflow lay in three kinds of place, binned in 100 um squares from the router's congestion
report::

    south channel, x 1200 to 2100, y 300 to 400        about 2,200 tracks, horizontal
    gap between LLR0 and LLR1, and POST0 and POST1     about 1,070 tracks, vertical
    gap between the count store and means macros       about 650 tracks, vertical

The nets through the south channel's east end were the LLR read data, the posterior store data and
the FIFO pointers, 331 of them against 321 horizontal tracks. The nets through the gaps were the
register block's settings (``u_regs.cfg_*``) on their way up into the datapath and the estimator's
lanes between the count store channel and the logic band, about 150 through each gap against 49
tracks.

Fixes
-----

The channels widened first: the LLR and posterior channel to 140 um, since its east end
overflowed, and later the count store channel to 120 um, when its west end was the last place over
capacity. The gaps between macros side by side grew to 100 um, measured against about 150 nets
that cross each. Two runs on the way showed what the gaps must not hold: a 60 um gap also opened a
60 um slot between the means macros and the count store row above them, which the placer filled
with estimator cells (6,821 tracks over), so the means stand 20 um below that row again; and a
placement blockage over the gaps left their rails and the via stacks from the rails to TopMetal1,
which took every Metal2 and Metal4 track under each strap. The gaps now hold no rows, and the rail
vias are two cuts wide everywhere, which freed a fifth of the vertical tracks of the core.

The always-on strip crowded its logic into x 1000 to 1600 at up to 57% density, where the
register block's settings turn up into the south gap. Its density is capped at 30% while it is
placed. Metal2 and Metal3 keep 50% and 40% back, Metal4 and Metal5 10%, since the router had routed
every run clean with far more overflow than was left. The stage now stops if any gcell edge is over
capacity after the final route of the repaired netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (gcell edges)
     - Worst setup slack at global route (ns)
   * - ``route_base``
     - floorplan of the placed design
     - 2,249
     - -3.057
   * - ``route_gaps60_channel140``
     - gaps 60 um, south channel 140 um
     - 1,688
     - -0.805
   * - ``route_gap_blockages``
     - blockages over the gaps, with the slot under the count store
     - 3,135
     - +0.570
   * - ``route_gaps80_metal2``
     - gaps 80 um, means 20 um below, Metal2 held back 50%
     - 801
     - -0.300
   * - ``route_gaps100``
     - gaps 100 um
     - 130
     - +0.422
   * - ``route_metal3``
     - Metal3 held back 40%
     - 32
     - +0.285
   * - ``route_gap_rows``
     - no rows in the gaps
     - 64
     - +0.021
   * - ``route_strip_cap35``
     - strip capped at 35% while placed
     - 8
     - -0.538
   * - ``route_rail_vias``
     - rail vias two cuts wide
     - 1
     - -0.083
   * - ``route_north_channel120``
     - count store channel 120 um
     - 1
     - -0.477
   * - ``route_overflow_count``
     - final route counted alone
     - 0
     - +0.516

The slack in this table moved for other reasons too, the datapath reset above all (see the record
of the reset tree), and the runs after ``route_overflow_count`` kept 0 edges but for one, which
Metal4's 10% mended.

Channel ends as built
---------------------

The track use where the routes leave the channels and cross the gaps, from the final global route
of ``make signoff`` at 00f07dd (``scripts/channel_ends.tcl``, which writes ``reports/channel_ends.txt``).
A net counts once on each layer whose guide crosses the cut, and the tracks are those that the
layer adjustments leave.

.. list-table::
   :header-rows: 1

   * - Cut
     - Layer
     - Nets
     - Tracks
     - Use (%)
   * - north channel, west end
     - Metal3
     - 125
     - 174
     - 71.8
   * - north channel, west end
     - Metal5
     - 169
     - 262
     - 64.5
   * - north channel, east end
     - Metal3
     - 113
     - 174
     - 64.9
   * - north channel, east end
     - Metal5
     - 110
     - 262
     - 42.0
   * - south channel, west end
     - Metal3
     - 114
     - 196
     - 58.2
   * - south channel, west end
     - Metal5
     - 96
     - 294
     - 32.7
   * - south channel, east end
     - Metal3
     - 131
     - 196
     - 66.8
   * - south channel, east end
     - Metal5
     - 161
     - 294
     - 54.8
   * - north gap, count store
     - Metal2
     - 0
     - 104
     - 0.0
   * - north gap, count store
     - Metal4
     - 0
     - 187
     - 0.0
   * - north gap, lower row
     - Metal2
     - 59
     - 104
     - 56.7
   * - north gap, lower row
     - Metal4
     - 74
     - 187
     - 39.6
   * - south gap, LLR buffer
     - Metal2
     - 79
     - 103
     - 76.7
   * - south gap, LLR buffer
     - Metal4
     - 97
     - 186
     - 52.2
   * - south gap, posterior buffer
     - Metal2
     - 74
     - 103
     - 71.8
   * - south gap, posterior buffer
     - Metal4
     - 113
     - 186
     - 60.8

The busiest cut is the count store channel's west end on Metal3, at 72%. The upper rows of the gaps
carry almost nothing, because the count store macros' pins face the channel and no net crosses
above them.

Not checked here: the detailed router's own view of the channel ends, which reports only its
violations (none in any run).
