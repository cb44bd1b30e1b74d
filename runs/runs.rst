==========
Run table
==========

One row per run that decided something. Slack and hold are at the slow and fast corner in
ps, from the flow's own report of that stage unless the row says sign-off. Cells are the
placed standard cells without taps and fill. A record of each run, with its paths and
what it decided, is in the file named in the last column.

======================= ======== ============ ===== ====== ====== ======== ===== ========== ========= ========================
Run                     Commit   Stage        WNS   TNS    Hold   Overflow DRC   Area um2   Cells     Record
======================= ======== ============ ===== ====== ====== ======== ===== ========== ========= ========================
synthesis, 1 lane       05fcaf0  synthesis    -60   n/a    n/a    n/a      n/a   4,304      27,013    *Cell counts*
synthesis, 2 lanes      05fcaf0  synthesis    -65   n/a    n/a    n/a      n/a   6,615      43,138    *Cell counts*
synthesis, 3 lanes      05fcaf0  synthesis    -107  n/a    n/a    n/a      n/a   8,974      59,716    *Cell counts*
placement 1, 2 lanes    b2a9588  placement    +22   0      -5.6   0        n/a   12,119 \*  43,146    *Placement 1*
clock tree 1            9fe84fb  clock tree   +37   0      +6.2   n/a      n/a   13,722     50,479    *Clock tree 1*
route 1, global         9fe84fb  global route +38   0      +7.2   0        n/a   13,807     51,504    *Route 1*
route 1, sign-off       9fe84fb  final        +49   0      -1.3   0        0     13,807     51,504    *Route 1*
ECO 1, sign-off         9fe84fb  ECO, final   +50   0      +7.7   0        0     13,831     52,030    *ECO 1*
sign-off 1, clean build 6c34252  sign-off     +50   0      +7.7   0        0     13,831     52,030    *Sign-off 1*
sign-off 2, clean build 8664f00  sign-off     +49   0      +4.5   0        0     13,807     51,504    *Sign-off 2*
release 1.0, clean      2ef8213  sign-off     +49   0      +4.5   0        0     13,807     51,504    *Release 1.0*
ECO 1.1, whole cones    147d2e5  --only \*\*   +50   0      +3.5   n/a      n/a   n/a        51,667    *ECO 1.1*
ECO 1.1, sign-off       7e6094f  sign-off     +13   0      +3.8   0        0     13,832     51,647    *ECO 1.1*
release 1.1, clean      2439d97  sign-off     +13   0      +3.8   0        0     13,832     51,647    *Release 1.1*
grade 1, global route   fe9b677  global route +11   0      +7.3   0        n/a   14,120     53,285    *Grade classes*
grade 1, sign-off       fe9b677  sign-off     +21   0      +5.0   0        0     14,120     53,285    *Grade classes*
grade, floorplan hook   3d5fcc0  --only       +18   0      +4.8   0        n/a   n/a        n/a       *Grade 2*
grade 2, sign-off       7c2acbf  sign-off     +22   0      +3.6   0        0     14,272     55,014    *Grade 2*
release 2.0, clean      c97073f  sign-off     +22   0      +3.6   0        0     14,272     55,014    *Release 2.0*
compact 1, global route 9d813b1  global route +9    0      n/a    0        n/a   14,117     n/a       *Compact 1*
compact 1, sign-off     9d813b1  sign-off     +21   0      +6.8   0        0     13,991     53,312    *Compact 1*
compact 2, global route 65773af  global route +20   0      n/a    1        n/a   14,014     n/a       *Compact 2*
compact 2, sign-off     65773af  sign-off     +33   0      -0.5   1        0     13,889     51,847    *Compact 2*
compact 3, global route 1e3ec50  global route +13   0      n/a    0        n/a   13,963     n/a       *Compact 3*
compact 3, sign-off     1e3ec50  sign-off     +28   0      +2.5   0        0     13,842     51,218    *Compact 3*
release 3.0, clean      017198d  sign-off     +28   0      +2.5   0        0     13,842     51,218    *Release 3.0*
outside 1, first run    bfb1dd2  --only       +28   0      +2.5   n/a      1     13,842     51,218    *Outside 1*
outside 1, second run   bfb1dd2  --only       +28   0      +2.5   n/a      0     13,842     51,218    *Outside 1*
outside 2, sign-off     e1f4ade  sign-off     +28   0      +2.5   0        0     13,842     51,218    *Outside 2*
outside 3, equivalence  a59ada0  equivalence  n/a   n/a    n/a    n/a      n/a   n/a        51,218    *Outside 3*
low power 1, placement  b5c1e4b  placement    +36   0      n/a    n/a      n/a   13,376     n/a       *Low power 1*
low power 1, tree       b5c1e4b  clock tree   +19   0      +5.0   n/a      n/a   n/a        n/a       *Low power 1*
low power 1, global     1d80990  global route +10   0      +5.2   0        n/a   13,785     n/a       *Low power 1*
low power 1, sign-off   1d80990  sign-off     +22   0      +1.6   0        0     13,650     n/a       *Low power 2*
low power 2, global     eaa411e  global route +10   0      +5.1   0        n/a   13,777     n/a       *Low power 2*
low power 2, sign-off   eaa411e  sign-off     +36   0      +0.8   0        0     13,641     51,247    *Low power 2*
split SRAM 1, placement f0f14aa  placement    -17   -22    n/a    n/a      n/a   13,477     n/a       *Split SRAM 1*
split SRAM 1, tree      f0f14aa  clock tree   +32   0      +5.2   n/a      n/a   n/a        n/a       *Split SRAM 1*
split SRAM 1, global    f0f14aa  global route +12   0      +5.1   0        n/a   13,769     n/a       *Split SRAM 1*
split SRAM 2, sign-off  526e33f  sign-off     +31   0      +1.9   0        0     13,597     50,251    *Split SRAM 2*
split SRAM 2, final     526e33f  sign-off     +42   0      +3.0   0        0     13,620     50,267    *Split SRAM 2*
three lane 1, tree      a3df70d  clock tree   +29   0      +5.1   n/a      n/a   16,499     68,464    *Three lane 1*
three lane 1, global    a3df70d  global route +9    0      +5.0   0        n/a   16,535     69,444    *Three lane 1*
three lane 2, sign-off  4fc42f2  sign-off     +32   0      +3.3   0        0     16,389     69,577    *Three lane 2*
release 5.0, clean      f6ea3c6  sign-off     +32   0      +3.3   0        0     16,389     69,577    *Release 5.0*
release 4.0             eed8136  sign-off     +42   0      +3.0   0        0     13,620     50,267    *Release 4.0*
release 1.2, clean      56deded  sign-off     +36   0      +0.8   0        0     13,641     51,247    *Release 1.2*
======================= ======== ============ ===== ====== ====== ======== ===== ========== ========= ========================

\* Cell and macro area at synthesis, on which the outline is sized. Synthesis slack is with
ideal clocks and fan-out wire loads, before any repair.

\*\* Sign-off's ``slack``, ``frozen`` and ``equiv`` checks alone (``--only``), on the first
ECO, which copied every changed cone whole.

From *Clock tree 1* on, area is the placed cells and the SRAMs, and the runs used the flow
as committed with their record, on top of the commit named.

The grade's rows are at 833 ps, the others at 1.0 ns.

*Compact 1* ran the derivative's first settings, which its record describes, on top of
the commit named.

The grade's ``--only`` row ran sign-off's ``slack``, ``electrical`` and ``frozen`` checks
alone, on a layout that was not kept.

*Closure 1* holds the worst paths by class, the named timing risks and the hold ECO's
before and after for the layout of *Sign-off 2*, with the generated tables in
``runs/closure_tables.rst``.

The *Outside 1* rows ran sign-off's ``frozen``, ``routing`` and ``slack`` checks alone, on
the first layouts of release 3.1's ECO, made with the flow as it then stood on top of the
commit named. Their DRC column counts sign-off's routing violations.

The *Low power 1* sign-off row ran *Low power 1*'s layout through routing and sign-off
with the settings of the commit named. The *Low power 2* rows ran the settings that land
with its record, on top of the commit named.

The *Split SRAM 1* rows ran the split-SRAM build's first settings with the SRAM gates one
tree level up, on top of the commit named; its record compares the other ways of
clocking the SRAMs on the same placement. Its placement slack is at ideal clocks.

The first *Split SRAM 2* row is the sign-off run that failed
``electrical`` before the recovery left untimed cells alone, the second the signed-off
layout; both ran the settings that land with the record on top of the commit named.

The *Three lane 1* rows ran the three-lane build's first settings with the SRAM gates one
tree level up, on top of the commit named; their slacks are the worst of the stage
classes, since the tree stage's own report shows the slack from before the repair after
the tree. The record compares the untapped tree on the same placement.

The *Three lane 2* row is the sign-off run of the routed layout, made with the settings of
the commit named; its first run failed only ``record``, and the run with ``--record`` on
the same layout passed.
