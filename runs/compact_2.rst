Compact 2
=========

The second layout at the target outline took on what *Compact 1* left open. The spare
script covers every row, the channels included, with the clusters kept out of the
channels and a limit of 26 um. The hold repairs after the tree and after global routing
pad only the ends that miss their 5 ps margin, as the timing ECO does. The floorplan
check takes the derivative's settings, its 59% target and the spare flops apart. It
failed sign-off on one hold end by 0.5 ps, and two fixes from it went into *Compact 3*.

Trials on the way
-----------------

Three shorter runs decided the settings. None of their layouts was kept.

- The global-route repair with the new option, on a copy of *Compact 1*'s tree, added
  34 hold buffers where the stock repair had added 972 for the same 31 ends.
- With both repairs changed and an intermediate spare placement (points every 0.5 um),
  the tree stage added 2,482 hold buffers and global route 418. Against *Compact 2*
  below (3,104 and 588) that shows how far the tree stage's count moves with the
  placement alone, about 20%. The spares reached every row within 25.4 um.
- The stock flow's power recovery (``RECOVER_POWER`` = 100), tried for downsizing, stopped
  at global route with STA-0103: its helper reports power with both corners loaded. We
  did not take downsizing further, so the derivative's area comes from the outline, the
  floorplan and the hold repairs.

Layout
------

Synthesis was *Compact 1*'s. The spares reached every row within 24.8 um in the flow's
own measure. The hold repairs added 3,104 buffers after the tree, 588 at global route and
4 in the timing ECO, 3,696 in all against *Compact 1*'s 4,976. Global route used 26.5% of
the resource with setup at +20 ps, but left one edge of one gcell over capacity: M6 at
(72.4, 55.9) um, with 20 nets on 19 tracks, at the lower edge of the band above bank 1 of
group 1. Detailed routing cleared it with no violation, and the block went on to the
ECO and sign-off.

Sign-off
--------

``SIGNOFF FAIL shadow_sampler_compact: 28 passed; failed: slack``. Every other check
passed, the spare and structure checks included, with setup at +33.4 ps and hold
missing at one end:

::

  fail hold/func/FF: -0.000455 ns (at least 0), scan_in[14] to
    u_back.g_lane[1].u_blend.lit_sum[0]$_DFF_P_/SI; 1 of 21775 endpoints miss

The scan input's budget counts from the register nearest the mean clock arrival,
``u_commit.pending[94]`` at 134.6 ps, and its path to the first flop of chain 14 is an
input buffer and 14 um of wire (33.9 ps). The flow's timing put that end above the ECO's
2 ps margin, so the ECO did not see it. The other figures: 51,847 placed cells, cell
area 8,270.7 um2, power 67.62 mW with 1.12 mW of leakage, drop 0.72% on ``VDD`` and 0.63%
on ``VSS``, routed wire length 382,200 um.

Fixes
-----

- The timing ECO of the derivative keeps 5 ps at every end. On a copy of this layout it
  added 56 hold buffers and left the flow's worst hold at +5.11 ps, and sign-off's
  ``slack`` check on that copy passed with setup at +33.4 ps and hold at +3.0 ps.
- The band: the snap of the SRAM rows had left it at 20.64 um against its nominal
  22.46 um, and the overflow sat on its edge. The macro script may now move the upper row
  one grid step up when the snap takes the band below its nominal height, which the
  derivative sets. Global route of the same flow with the band at 22.80 um (the north
  strip at 8.49 um) had no overflow, its tightest gcell at 90%, setup at +13.4 ps and
  2,854 hold buffers from the tree and global route.
