# Glazing-SMS shadow sampler

`shadow_sampler` is the cascaded shadow-map sampler of an automotive cockpit GPU, one block
used by all six shader cores. It takes fragments in light space, picks the innermost of
four shadow-map cascades, fetches a 2x2 depth footprint from that cascade and the next,
compares and filters both, and returns an 8-bit lit fraction. It is hardened flat in ASAP7
at 1.0 GHz with two fragment lanes and eight 256x64 SRAMs. Release 1.1 adds a compare
direction to each cascade, 2.0 runs 1.1 at 1.2 GHz, 3.0 is a compact derivative in 80% of
the area with spare cells, 3.1 adds an outside control to it in metal alone, and 1.2
is 1.1 within a power budget of 55 mW, with the SRAM clocks and the configuration
copies gated. 4.0 is 1.2 with each SRAM bank held in two 256x32 SRAMs, sixteen in all,
for libraries whose 256-word macros are 32 bits wide at most, and 5.0 is 1.2 at three
fragment lanes in an outline of its own, for a GPU that needs one and a half times the
throughput, within 65 mW.

![Floorplan of the routed 1.0 block](doc/images/floorplan.png)

The routed 1.0 block of *Sign-off 2*, coloured by the unit whose registers sit nearby. Two
SRAM rows enclose the band of read and held registers, with the lane fronts to the west.

## Targets and results

Every release meets the specification's targets: 1.0 GHz at SS (0.63 V, 100 C, 5% OCV,
30 ps of uncertainty; 2.0 at 1.2 GHz), hold at FF with 10 ps of uncertainty, a peak of
1.0 and at least 0.8 fragments per lane per cycle on the workload, a latency of 14 cycles
(at most 18), at most 28% SLVT cells, at most 2% of static drop per rail with each SRAM
counted at 3 mW, every reserved M7 track empty (989 of 989 on 1.0's outline, 883 on 3.0's,
1,075 on 5.0's), 24 scan chains that deliver in the shift run, hand-off views within 2 ps
of flat timing on every bit, and `SIGNOFF PASS`.

| Release (commit) | Lanes | Setup, SS | Hold, FF | Workload, peak | Placed cells | Outline | SLVT | Drop | Power, workload (goal) | Views |
|---|---|---|---|---|---|---|---|---|---|---|
| 1.0 (2ef8213) | 2 | +49.4 ps | +4.5 ps | 0.922, 1.000 | 51,504 | 189.864 x 146.070 um | 7.2% | 0.81% | 67.5 mW | 1.0 ps |
| 1.1 (2439d97) | 2 | +13.2 ps | +3.8 ps | 0.922, 1.000 | 51,647 | 1.0's, frozen | 7.2% | 0.81% | 67.6 mW | 1.0 ps |
| 2.0 (c97073f), 1.2 GHz | 2 | +22.2 ps | +3.6 ps | 0.922, 1.000 | 55,014 | 1.0's, frozen | 19.2% | 1.17% | 81.1 mW | 0.67 ps |
| 3.0 (017198d) | 2 | +28.2 ps | +2.5 ps | 0.922, 1.000 | 51,218 | 169.506 x 130.410 um (at most 22,186 um2) | 4.0% | 0.66% | 67.5 mW | 0.69 ps |
| 3.1 (1818014) | 2 | +28.4 ps | +2.5 ps | 0.922, 1.000 | 51,218 | 3.0's, frozen | 4.0% | 0.66% | 67.6 mW | 0.69 ps |
| 1.2 (56deded, [picture](doc/images/floorplan_1_2.png)) | 2 | +36.1 ps | +0.8 ps | 0.922, 1.000 | 51,247 | 1.0's, frozen | 5.4% | 0.82% | 45.0 mW (55); registers 8.77 (10), clock tree 4.49 (5) | 0.67 ps |
| 4.0 (eed8136, [picture](doc/images/floorplan_4_0.png)) | 2 | +42.1 ps | +3.0 ps | 0.922, 1.000 | 50,267 | 1.0's, frozen | 7.8% | 0.70% | 49.7 mW (55); registers 8.82 (10), clock tree 4.84 (5) | 1.76 ps |
| 5.0 (f6ea3c6, [picture](doc/images/floorplan_5_0.png)) | 3 | +32.4 ps | +3.3 ps | 0.862, 1.000 | 69,577 | 206.334 x 158.760 um, 32,758 um2 (at most 33,100) | 6.3% | 1.09% | 54.4 mW (65); registers 12.55 (13), clock tree 6.26 (6.5) | 0.72 ps |

Each row comes from the release run of the commit in its heading, recorded as *Release
1.0* to *Release 3.1*, *Release 1.2*, *Release 4.0* and *Release 5.0* in `runs/`, which
rebuilt a signed-off layout (*Sign-off 2*, *ECO 1.1*, *Grade 2*, *Compact 3*, *Outside 2*,
*Low power 2*, *Split SRAM 2* and *Three lane 2*) and passed sign-off. 5.0's release run
rebuilt all eight layouts, every released DEF byte for byte, and passed sign-off on all
eight configurations with `make signoff` ending in exit 0, and `--release` on 5.0. 1.1 is an ECO on 1.0 with its ports,
pins, outline, placement and tree frozen (467 cells added, 324 removed, none moved). 3.0
holds 504 spare cells in 42 clusters, and 3.1 is a metal-only ECO on it that uses 26 of
them. 1.2's release run ended `make signoff` with exit 2 on two checks that ran before
their placed netlists were written, which 6f4de50 mends (*Release 1.2*).

## Open

`signoff/pending` is empty, so no target is open. These items are weak or unchecked:

- Paths into and out of the SRAMs rest on their typical-only timing view with a 10% derate,
  so those slacks are estimates, as are the SRAM power and the drop.
- The DRC deck ran on 57 of the die's 285 windows. ASAP7 has no antenna rules and no
  device-level LVS deck.
- 1.0 and 1.1 have no timing view of the shift mode. Their constraints leave the SRAM's
  setup and hold times without a derate and bound `ring_rst_n` by a core period, which the
  grade corrects (*Design review*, G4 and G6). Both releases stay as signed off.
- The views script, not the model writer, corrects the writer's setup arcs (*Integration
  notes*, Timing views). The shift models take `scan_en` free on the grade and on 5.0 and
  held on the derivative, 1.2 and 4.0, whichever met flat timing when each was released.
- The bench does not time stalls and handshakes against 1.1, so 2.0 and 3.0 are cycle for
  cycle because their RTL is 1.1's (*Design review*, G1).
- The closure tables once read the worst setup end up to 5.2 ps from sign-off's (1.2),
  from two timer defaults that the sessions now set as sign-off does; the tables of 1.1,
  1.2 and 4.0 now agree within 0.2 ps, and 3.0's, 2.8 ps apart, were not timed again.
- In 1.2 the SRAMs' saving (18.5 mW) rests on the macro's abstract Liberty, which charges
  its clock energy on every edge, and one mutant of the draw survives, the reset value
  of a bank's `was_read`, which `make was-read-proof` shows can reach no output
  (*Verification*, Low-power build). Its hold at FF is narrow, +0.8 ps on the fill data
  into an SRAM.
- In 4.0 the draw leaves that survivor and a second one, tag table 0's clear enable
  with its group compare taken as false, which `make tag-clear-proof` shows equal to the
  release in functional mode (*Verification*, Split-SRAM build). The clock tree is
  0.16 mW under its 5 mW goal, the narrowest power margin, and the shift model at FF
  is 1.76 ps from flat timing against a limit of 2 ps, because the model writer times two
  inputs of one gate that carry the same port transition as switching together while
  `scan_en` is held (*Split SRAM 2*, Shift model at FF); written with `scan_en` free it is
  0.59 ps, but the release keeps its views. The SRAMs' doubled own power rests on the
  abstract Liberty, as in 1.2.
- In 5.0 the registers (12.55 of 13 mW) and the clock tree (6.26 of 6.5 mW) are within
  4% of their goals. The draw leaves the two survivors of 1.2 and 4.0. Their property
  checks read files that 5.0 shares unchanged, and were not run again on 5.0's sources. Lane 1's back end stands on the south strip, away from its pins in the
  middle of the west edge, which the port budgets cover (*Three lane 1*).
- 3.1 is the only functional ECO made from the spares (*Design review*, C1). A fix that
  needs more gates near one join point than its cluster holds has not been tried.

## Building and checking

`make ci` is the test command, and `.ci/run` installs what it needs and calls it. The
project needs the tools that `tools/README.rst` names with their versions and the steps
they run, OpenROAD-flow-scripts with its ASAP7 platform, KLayout for the pictures, and the
sign-off command `signoff`. `build/` may be a link to a cache folder, and every result
rebuilds from the committed files. `signoff run CONFIG` judges one release:

- `signoff/shadow_sampler.toml`: release 1.0, from `build/`
- `signoff/shadow_sampler_eco.toml`: release 1.1, the ECO in `build/eco/`
- `signoff/shadow_sampler_1200.toml`: release 2.0, the 1.2 GHz grade in `build/grade/`
- `signoff/shadow_sampler_compact.toml`: release 3.0, the compact derivative in `build/compact/`
- `signoff/shadow_sampler_compact_eco.toml`: release 3.1, the outside control in `build/compact_eco/`
- `signoff/shadow_sampler_low_power.toml`: release 1.2, the low-power build in `build/low_power/`
- `signoff/shadow_sampler_split_sram.toml`: release 4.0, the split-SRAM build in `build/split_sram/`
- `signoff/shadow_sampler_three_lane.toml`: release 5.0, the three-lane build in `build/three_lane/`

| Command | What it does |
|---|---|
| `make ci` | the derived constraints, model tests, the bench with coverage and mutants for 1.0 and 1.1, the hand mutants of 1.1's new logic, short runs at one and three lanes, reset runs from random starts, 1.0's synthesis, placement, placed checks, equivalence of the placed netlist and floorplan check, the check that the RTL of 2.0 and 3.0 is 1.1's, the bench runs, fault patches and lock-step runs of 3.1, 1.2 and 4.0, and for 5.0 short runs at three lanes, synthesis, placement, the kept exceptions, placed checks, equivalence of the placed netlist, early sign-off and floorplan check; it prints each step's time and the total |
| `make signoff` | every release from 1.0 to 5.0 built with its hand-off views in one stream, and the sign-off command on each configuration in a second one once its build and checks are done, with a log per step in `build/signoff_logs/`; besides the own checks and the floorplan check of every final layout it runs the placed checks, kept exceptions, equivalence of the placed netlist, floorplan check and early sign-off of 2.0, 3.0, 1.2, 4.0 and 5.0, 1.0's early sign-off, the grade's bench, coverage and mutants, the spare checks, 3.1's paired proof and fault run, the property check of 1.2's survivor and the reset paths of every derivative, and ends with each step's verdict and the MD5 of every final DEF against the released one |
| `make synth`, `make floorplan place cts grt route eco final`, `make layout` | release 1.0, a single stage or every stage, into `build/` |
| `make views`, `make own-checks` | 1.0's GDS, LEF, Liberty at SS and FF, netlist, SPEF and standalone SDC per mode and corner, read back and checked; the M7 track report, the Vt share, the scan shift run and the reset run |
| `make sim`, `make lanes`, `make closure-tables` | every bench run in the simulator, four-state, at two lanes and at one and three; worst paths by class and the named risks of a sign-off run |
| `make eco-all`, `make eco-sim`, `make eco-views`, `make eco-own-checks` | release 1.1, the ECO on 1.0's routed database into `build/eco/`, with its bench runs, views and own checks |
| `make grade-layout`, `make grade-sim`, `make grade-views`, `make grade-own-checks` | release 2.0, 1.1's sources at 833 ps into `build/grade/`, with its bench runs, views of both modes and own checks |
| `make compact-layout`, `make compact-views`, `make compact-own-checks`, `make compact-spare-check` | release 3.0, 1.1's sources in the compact outline with spare cells into `build/compact/`, with its views, own checks and the spare check |
| `make low-power-layout`, `make low-power-views`, `make low-power-own-checks`, `make low-power-picture PICTURE_RUN=NAME` | release 1.2, 1.1's sources with the clock gates of `low_power/rtl.patch`, into `build/low_power/`, with its views, own checks and picture |
| `make split-sram-layout`, `make split-sram-views`, `make split-sram-own-checks`, `make split-sram-picture PICTURE_RUN=NAME` | release 4.0, 1.2's sources with each bank in two 256x32 SRAMs (`split_sram/rtl.patch`), into `build/split_sram/`, with its views, own checks and picture |
| `make three-lane-layout`, `make three-lane-views`, `make three-lane-own-checks`, `make three-lane-sim`, `make three-lane-lockstep`, `make three-lane-picture PICTURE_RUN=NAME` | release 5.0, 1.2's sources at three lanes (`three_lane/rtl.patch`) in its own outline, into `build/three_lane/`, with its views, own checks, bench runs on the three-lane case set, the lock-step run against 1.1 and its picture |
| `make was-read-proof`, `make tag-clear-proof` | the property checks of the surviving mutants of 1.2 and 4.0, each with a failing control (SymbiYosys; not in CI) |
| `make clock-power`, `make stage-classes` | the power estimate of a layout stage with the new gates at their workload share, and the worst slack by class of endpoint at a stage |
| `make compact-eco-src compact-eco-synth spare-eco` | release 3.1, the patched sources, their synthesis and the metal-only ECO on 3.0's routed block into `build/compact_eco/` |
| `make compact-eco-sim`, `make outside-mutants`, `make compact-eco-views`, `make compact-eco-final-spare-check`, `make spare-eco-wiring`, `make spare-eco-paths` | 3.1's bench runs, the fault patches of its new logic, its views of both modes, the spare check against 3.0's layout, the touched nets' wiring by layer before and after, and the worst setup and hold through the new nets |
| `make picture`, `make eco-picture`, `make grade-picture`, `make compact-picture`, `make compact-eco-picture`, each with `PICTURE_RUN=NAME` | the floorplan pictures of 1.0, 1.1, 2.0, 3.0 and 3.1 |
| `make area-accounting`, `make congestion-map`, `make sdc-derived`, `make reset-paths` | area by cell class and hold buffers by cause; the global router's usage per gcell (needs matplotlib); the derived constraints against their template; each reset to the handshake outputs that it gates |
| `make model` | the protocol models (needs the Debian package rumur; not in CI) |

## Documents

- `doc/specification.rst`: arithmetic, pipeline, buffers, ring, clocks, resets, floorplan and the derived sizes
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: pins, halo, reserved tracks, clocks, budgets, views, ring, resets, scan and power for the top level
- `doc/verification.rst`: the test plan and the project's own checks
- `doc/model.rst`: the reference and throughput models
- `doc/protocol_models.rst`: the protocol models
- `doc/design_review.rst`: the review findings and what covers each
- `doc/eco_1.1.rst`: the plan of the release 1.1 ECO
- `doc/eco_3.1.rst`: the plan of the release 3.1 metal-only ECO
- `doc/release_1.0.rst`: release 1.0, its contents, checks, figures and known limits
- `doc/release_1.1.rst`: release 1.1, the compare direction by functional ECO
- `doc/release_2.0.rst`: release 2.0, the 1.2 GHz grade
- `doc/release_3.0.rst`: release 3.0, the compact derivative with spare cells
- `doc/release_3.1.rst`: release 3.1, the outside control in metal alone
- `doc/release_1.2.rst`: release 1.2, the low-power build
- `doc/release_4.0.rst`: release 4.0, the split-SRAM build
- `doc/release_5.0.rst`: release 5.0, the three-lane build
- `runs/`: the run table and a record of each run that decided something
