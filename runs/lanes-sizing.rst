Choice of LANES
===============

The tile was synthesized at SS with LANES = 2, 3 and 4 (the parameter set
for this count only), at commit 12d36f8 with the reduction unit in place.

====== ======== =========== ========== ==============
LANES  cells    registers   SLVT       layout estimate
====== ======== =========== ========== ==============
2      44,629   15,375      11.8%      met, 2 ps
3      47,027   15,862      13.0%      met, 1 ps
4      46,498   15,471      12.0%      met, 3 ps
====== ======== =========== ========== ==============

LANES = 3 is larger than 4 because it needs the word queue that streams
words across join boundaries (3,633 registers in the unit against 3,218).
LANES = 2 comes nearest the planned 38,000 cells and meets the reduction
latency (11 cycles), so it was set in commit 1ce0a03.

The tile is still about 6,600 cells over its planned size, and the center
(48,338 cells at commit 099d28b) about 18,000 over. Both planned sizes are
corrected in the specification. Register counts explain most of it: 15,500
in the tile against about 12,000 planned, and 20,900 in the center, of which
the bridge's FIFOs hold 7,000.
