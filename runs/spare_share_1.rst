Spare share at the top: what the 40 um reach costs in 12 um channels, run spare_share_1
=======================================================================================

The top's spare clusters take 2.74% of its cell area, against about 1 to 2% asked for. This run
measures how far a different arrangement could bring that down with the same cluster and the same
reach. ``make spare-cover`` ran on the routed top of run release_9 (a layout byte for byte that of
run release_7). ``flow/avu/spare_cover.tcl`` reads the routed database, takes the free row places
as the grid script does (``free_row_spans``), counts the clusters that ``spare_grid_spots`` would
place at other pitches, and writes the placed cells. ``scripts/spare_cover.py`` then solves for the
fewest clusters that reach every point of a set (an integer program, solved to optimality), with
clusters allowed every 16 rows and 4 um of free row.

.. code-block:: text

   25681 logic cells
   grid: 54 clusters of 2.027 um2, 109.4 um2, 2.74 % of the cell area, farthest logic cell 38.1 um
   grid at 56 um: 54 clusters
   grid at 60 um: 66 clusters
   grid at 64 um: 64 clusters
   grid at 68 um: 65 clusters
   grid at 56 um without the added clusters: 39 clusters
   logic 3880 um2, free rows 23655 um2
   fewest clusters within 34 um of every one of 10995 free places: 40, 2.05 % of the cell area
   fewest clusters within 34 um of every one of 2823 2 um bins of logic cells: 37, 1.90 % of the cell area
   fewest clusters within 40 um of every one of 2823 2 um bins of logic cells: 31, 1.59 % of the cell area

Three attempts
--------------

1. The grid as built: a 56 um pitch, one cluster where a grid line crosses a channel, and a
   cluster added wherever a free place lies over 34 um from every cluster (6 um kept for
   legalization). 39 clusters come from the grid lines and 15 from the fill, 54 in all.
2. Wider pitches, up to the 68 um that a channel allows along its length. Fewer grid lines cross
   the channels, but the fill then adds more: 64 to 66 clusters.
3. No grid: the fewest clusters that reach every free place within 34 um is 40, which is 2.05% of
   the cell area. Only a cover of the routed logic cells alone, which is not known when the spares
   are placed after global placement, would come under 2% with the legalization margin (37
   clusters, 1.90%).

The limit is the shape of the top's standard-cell area. Its 23,655 um2 of free rows lie in a ring
and three channels about 12 um wide, some 2,000 um of channel in all, and a cluster that must reach
across the channel as well covers only 56 to 68 um of its length. With a cluster of 2.03 um2 and
3,880 um2 of logic, no arrangement that reaches every free place comes under 2%, and a regular grid
needs a third more clusters than the fewest. The grid
stays as it is. The 2.74% stands open in the README with this record.

Not checked: the cover counts points every 4 rows and 2 um and allows clusters only on every 16th
row every 4 um, so the true fewest could lie a cluster or two lower. It was not placed and routed.
