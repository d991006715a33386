r34: the top's IR drop fed at the straps' ends
==============================================

Up to release 1.3 sign-off fed the top over its block pins, which are the 24 TopMetal2
straps of each net along their whole 3,589 um length. Every strap was then an ideal supply
from the west edge to the east, and the top read 0.091% on VDD and 0.086% on VSS (r32).
A chip joins these straps only at the block's west and east edges, as the integration
notes ask, so the drop along each strap was left out and stood in the notes as an
estimate of about 0.10%.

Fix
---

The top's sign-off configuration now has a ``[power]`` table whose ``sources`` are both
ends of every TopMetal2 strap of VDD and VSS, 48 points a net, each on the strap's centre
line 1 um inside the outline. The list is written from the routed DEF's special nets by
``flow/power_feed.py``, which fails where a strap does not run from the west edge to the
east, and rewrites the table in place::

    python3 flow/power_feed.py build/vpt_top/final.def --update signoff/vpt_top.toml

Sign-off feeds each point over a square of the strap's width, so the supply enters over
the last 10 um of each strap at either edge. The partition's configuration is unchanged,
and it is still fed over its TopMetal1 pins, which the top's straps cross every 100 um.

Results
-------

Release 1.3's routed top and partition (r32's build of 35bd4f6) were copied into a build
folder, and ``signoff run signoff/vpt_top.toml --only power,ir`` was run on them with the
new table (sign-off 1.6d, 240 s for power and 318 s for ir). The power is r32's to the
last digit, 54.09 mW with each partition at its own run's 11.28 mW::

    PASS  ir           2 of 2 items passed, 318 s
            note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
    drop/VDD  0.13175 % (at most 1.5), 1.58 mV at pad_north_78992 (2235.08, 1345.36)
    drop/VSS  0.12592 % (at most 1.5), 1.51 mV at pad_channel_48989 (1333.64, 1198.47)

=================================== ================== ================== =============
Static drop                         every strap ideal  straps' ends        share
                                    (r32)              (r34)
=================================== ================== ================== =============
top, VDD                            0.091% (1.09 mV)   0.132% (1.58 mV)   1.5%
top, VSS                            0.086% (1.03 mV)   0.126% (1.51 mV)   1.5%
top, average drop VDD / VSS         0.08 / 0.08 mV     0.48 / 0.48 mV
western partitions' supply, VDD     0.05 mV            0.88 to 0.92 mV
eastern partitions' supply, VDD     0.05 mV            0.56 to 0.58 mV
largest segment current VDD / VSS   0.23 / 0.29 mA     3.03 / 2.45 mA
partition, VDD / VSS (own pins)     0.038% / 0.042%    unchanged          1.5%
=================================== ================== ================== =============

Both levels meet their shares, and the block's worse rail drops 0.17% (2.0 mV) against
the 3% of the specification, 0.132% at the top and 0.038% in the partition on VDD. The
worst points lie where the ideal feed had them, in the spine's centre channel by the ring
reader (VDD) and the ring SRAMs (VSS), and the feed adds about 0.5 mV to each. Across the
outline the drop now rises from 0.2 mV in the eastmost 300 um to its peak near the middle,
and the western partitions see more of it than the eastern ones because they stand
1,281 um from the west edge against 759 um from the east. The estimate in the notes for
a strap alone, 1.23 mV at its middle for an even load, is of the same size as the 0.5 to
0.9 mV that the feed adds. No grid change is needed, since the top keeps more than ten
times its drop in hand.

Not checked
-----------

Only power and ir were run, on the copied r32 layout; the partition's sign-off was not
rerun and its figures are r32's. The drop along the partition's TopMetal1 straps between
the top's TopMetal2 crossings falls in neither level's figure (the grid's drop budget in
the flow puts it under 0.02 mV). The feed list is as good as the DEF it was written from:
it must be written again if the outline or the TopMetal2 settings change.
