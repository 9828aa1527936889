Design review record
====================

The plan was reviewed before design work by engineers who had no part in it
and who worked concrete cases through it. A second set of cases came from a
later reading of the plan and the requirements. Each finding below gives the
failing case, its severity, the fix that the specification now carries (or
the reason for none) and the testbench run or flow run that covers it. Runs
are named by their plusargs (``test=NAME``) in the testbench guide.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every object pixel gets the lift of distance 0, so a star of 600
       under a cap of 512 is lifted 2.0 instead of 1.17, and a star of 450
       is lifted although it is never capped.
     - serious
     - Each zone keeps its level (largest cell max). The update computes
       ``lift = level / min(level, cap)``, limited by the lift curve, and
       the zone memory holds cap and lift.
     - ``test=stars``, model case ``stars``
   * - R2
     - A set applied per register, or in the middle of a frame's work,
       mixes old and new weights in one map and sends caps that do not
       match the lifts. A zone size written before its reciprocal indexes
       an unwritten word.
     - serious
     - Settings take effect only by commit, in one handshake, at the next
       frame start. The map pipeline holds its set until the update ends
       and the lanes use the set that built their map. Zone indices are
       clamped to the grid.
     - ``test=commit``
   * - R3
     - A reset of one domain while a transfer is open clears the held data
       and the other side captures a mixture.
     - serious
     - Held data has no reset and is loaded only while no transfer is open.
       A cut transfer is sent again in full. The APB side waits four
       cycles after its reset before it loads the held set.
     - ``test=resets``
   * - R4
     - A slow backlight driver keeps the cap stream running into the next
       frame, where the lanes need the zone memory's single port.
     - moderate
     - The lanes are served first and the stream waits, as valid and ready
       allow.
     - ``test=stream``
   * - R5
     - Short vertical blanking ends before the backward pass, and a frame
       of VS without active lines leaves an old map counted as valid.
     - moderate
     - The update is abandoned, the frame passes unchanged, no caps are
       sent and ``LATE`` is set. A map is used only by the frame right
       after its update, and an empty frame clears it.
     - ``test=blanking``
   * - R6
     - Clock gates that stop the distance and zone memories while the lanes
       read them return stale words.
     - moderate
     - Memories and their wrappers run on the free-running pixel clock.
     - ``test=workload`` pixel by pixel, and gate-level simulation
   * - R7
     - Five 512 x 32 macros do not fit in one row of either outline, and
       macros turned by 90 degrees cannot reach the chip's met5 straps.
     - moderate
     - Macros stay unrotated in a three-row placement shared by both
       outlines, with every north and south pin west of the narrow edge.
     - floorplan and placement runs of both outlines, floorplan check
   * - R8
     - The blanking estimate left out the four-row flush (1,920 clocks).
     - moderate
     - The schedule counts the flush. Blanking is not at risk.
     - ``FIGURE update_clocks`` of ``test=workload``, locked goal
   * - R9
     - The locked cell count is twice the planned size.
     - reported serious, not changed
     - The locked value is a ceiling against runaway synthesis. The
       planned size stays 36,000 and ``GAIN_FRAC_BITS`` is set once at the
       first synthesis to come nearest it.
     - cell count of every synthesis in the run table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Bilinear interpolation between a capped star's zone (lift 2.0) and a
       black neighbour (lift 1.0) gives the star's edge about 1.5 although
       the black zone gave no light, so the edge shows at 76% luminance.
     - serious
     - A dark zone (level at or under ``DARK``) takes the largest of the
       four corner lifts in each interpolation cell. The zone memory
       carries the dark flag with each lift.
     - ``test=zone_edge``, model case ``zone_edge``
   * - S2
     - A pixel-domain reset alone returns the pixel-side set to defaults
       while the registers and ``COMMIT`` show the committed values.
     - serious
     - The pixel side asks for the set again after its reset, and the APB
       side resends the last committed set. No frame is built until it
       arrives. An APB reset alone commits the reset values.
     - ``test=resets``
   * - S3
     - A pixel reset released in the middle of a frame counts the rest of
       that frame as a whole one and builds a displaced map.
     - moderate
     - The first frame after a pixel reset starts at the first line after
       a complete VS pulse. Nothing before it is built.
     - ``test=midreset``
   * - S4
     - A second commit while one is open is taken as done, but its values
       are never sent.
     - moderate
     - A commit written while one is open is remembered. The registers are
       sent when the open one has been taken, and ``COMMIT`` reads 1 until
       then.
     - ``test=commit``
