Run 01: first placement of the full netlist
===========================================

The first netlist of the whole design (eight threads, 55,532 cells with the nine macros) went
through the floorplan and grid, and global placement then stopped::

   2610 |   0.1395 |  1.847657e+06 |   +0.18% |  8.96e+31 |  (sw_domain)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

The log shows the fence region's overflow stuck near 0.14 while its density penalty grew past
1e31, so the placer could not spread the fence's cells into its region. The placement script
was restructured after this run: the always-on cells are spread along the always-on L and held
fixed first, the fence's cells are then placed in their region, and repair buffers join the
fence when a fence cell drives them or all their loads are inside it. No run isolated which of
these changes cured the divergence. Run 02 placed without it.
