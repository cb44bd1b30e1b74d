===============
Protocol models
===============

The miss handler, the tag pipeline and the commit handshake each keep state that
another party reads or writes later, so we checked them as small Murphi models
before their RTL is final. The models are in ``model/murphi`` and are checked
with Rumur (Debian package ``rumur``, version 2025.02.02). Each model is cut to
the smallest size at which requests still collide. Every message or cycle that a
state does not expect is an error, and every model is checked for deadlock and
for a liveness property (from every reachable state, a state in which the work
has drained can still be reached).

``make -f model/murphi/model.mk model`` builds and runs all three. It runs
outside CI and installs nothing, so Rumur must be installed first. A missing
tool, an error, a violated property, a verifier without its verdict or a run over
five minutes fails the target. Verifiers are compiled with ``-O2 -mcx16`` and run
on 4 threads.

Results
=======

============== ============ ============ ========= ==============
Model          State bits   States       Rules     Checking time
============== ============ ============ ========= ==============
miss_fill      93           47,227       111,195   1 s
tag_pipeline   99           81,822       497,192   5 s
commit         88           202,955      295,802   4 s
============== ============ ============ ========= ==============

All three end with "No error found". The whole target takes about 17 s with the
compilation. Idle fields are undefined so that equal states merge.

Every check was also seen to fail on a deliberately broken copy of its model.
None of these copies is kept in the repository.

============== ============================================== ===========================================
Model          Broken rule                                    Check that failed
============== ============================================== ===========================================
miss_fill      the idle handler takes fill beats              a beat of a cancelled request is written
miss_fill      ``rst_n`` rises before the L1 has reset        a fill beat arrives that the handler does not expect
tag_pipeline   a fill write keeps the held words              lane receives a word of another tile
tag_pipeline   texel select always uses the read register     lane receives a word of another tile
tag_pipeline   victim chosen without regard to ADDR entries   ADDR hit names a valid slot of its tile
tag_pipeline   an apply keeps the tags                        valid slot holds its own tile (old map)
tag_pipeline   the front moves while the stall is high        fragment in ADDR is replaced before it issues
commit         core acknowledges a request high after reset   pending configuration is one generation
               and copies
commit         core looks at the request right after release  pending configuration is one generation
commit         gap of 5 idle ring cycles after a commit       staging is written while a commit is in flight
commit         master commits again at once after a reset     liveness (last commit becomes active)
============== ============================================== ===========================================

Miss and fill messages
======================

``miss_fill.m`` models the messages between the miss handler, the L1 and the
core reset. It holds one group of two slots, three tiles, two lanes and fills of
two beats. A lane's fragment either hits in the tag table or misses, and the
handler then takes the first missing lane, picks its victim, clears the tag,
sends the request, writes the beats through the fill register, writes the tag and
patches every ADDR entry of that tile. Each request and beat carries two fields
that no port has (its slot and whether a reset has cancelled it), so that the
model can check them.

The checks are that every beat is written to the slot that it was requested for
and in order, that no beat of a cancelled request is written, that a valid tag
always has its own tile in every word, that the victim is never used by an ADDR
entry, and that with the L1 answering and no further reset, ADDR always drains.

The ``rst_n`` assertion clears the block side at once, as the synchronizer gates
``miss_valid`` and ``fill_ready`` in the same cycle. The L1 resets its side at
some point while ``rst_n`` is low. The block and the L1 may leave reset in
either order.

The model leaves out the valid and ready cycles of the two ports (a message is
either in flight or not), the L1 latency, the second group, footprints that
cross a tile edge, and texel values.

Tag pipeline
============

``tag_pipeline.m`` runs the ``TAG`` and ``ADDR`` stages of one group cycle by
cycle for two lanes, with two of the four banks, two slots, three tiles and two
words per slot (a two-beat fill). It has the tag table with valid bits, the
least-recently-used order, the held word of each bank, the served set built in
lane order with its claims, the lockstep stall, a result credit per lane and the
miss handler of *Shadow sampler specification*, section Tile lookup and misses.
One configuration apply may happen whenever ADDR is empty. It invalidates the
tags and held words, and the L1 answers with a new map generation from then on.

Every bank word carries the tile, word and map generation that it was filled
from. Each lane that issues is checked to read a valid slot of its own tile that
is not being refilled, and each bank's word that it receives (from the read
register or the held register, by the select rule of the specification) must be
the word of its own tile at the current generation. A fragment in ADDR must
never be replaced before it issues, which together with one register per lane
and stage keeps the order per lane. The liveness property is that ADDR can
always drain while the L1 answers and credit returns.

We had to decide a few things to keep the model within five minutes. A first
version with the ``FP``, ``TAG``, ``ADDR`` and ``RD`` registers as state and a
sequence number per fragment passed 50 million states without finishing.

- The fragment in ``TAG`` is chosen at the edge where it moves into ADDR. The
  tag compare happens at that edge, and the front only moves while the handler
  is idle, so this is the same as holding it in ``TAG``.
- The bank read and the read register are done at the issue edge. The read
  register of the RTL is loaded one edge later, but every read issued in the
  cycle before has landed by then, so the held lanes see the same word.
- The words of a slot are undefined from the moment its tag is cleared, and the
  read register of a bank is undefined while its held word is invalid.
- Credit is a free choice per lane and cycle, not the eight-entry counter.

The model leaves out the second group, and with it the group swap and the
three-lane case in which lane 0 reads one group while lanes 1 and 2 need
different words of the other. It also leaves out the other two banks, footprints
that cross a tile edge, the stages before ``TAG`` and after the read, and
resets. A slot has two words per bank instead of 16.

The held words need no clear on a configuration apply in this design. The apply
invalidates every tag, so every later read needs a fill in its group first, and
the fill clears the held words of that group. A copy of the model without the
clear on apply passes. We keep the clear because it costs nothing and does not
depend on that argument.

Commit handshake
================

``commit.m`` models the request and acknowledge between the ring node and the
core, at the core clock, with a ring edge after every fifth core edge. The first
flop of each synchronizer may take the old level once when its input changed in
the other clock's last cycle. Each side acts on the output of its second
synchronizer flop at the following edge. Two staging fields stand for all of
them and hold the number of the configuration that the ring master wrote
last. The master writes both fields, writes the commit register and leaves the
minimum gap of *Shadow sampler specification*, section Minimum gap after a
commit, before its next write. It writes three configurations in a run.

Both resets can be asserted at any point, twice in a run, with the minimum
lengths of *Shadow sampler specification*, section Minimum reset lengths, or
longer. The ring reset takes effect through the two extra flops at the third
ring edge. After a reset the master waits the minimum gap, then writes every
field again and commits. The pipeline running empty is a free choice of the core whenever a pending copy is
loaded.

The checks are that the active and the pending configuration never hold fields
of two configurations, that staging is never written while a commit that no core
reset has met is still in flight, and that from every state the last commit of
the master can still become the active configuration.

With the core's logic acting one edge after its second synchronizer flop, the
model needs at least 6 idle ring cycles after the data byte of a commit. At 5
the staging check fails. The 12 cycles of the specification include this margin
and the spare cycles of its derivation.

The model leaves out the ring node's byte framing (pairs, idle cycles and the
wait for an idle cycle after reset), so a field write takes one ring cycle where
a pair takes at least three. It also leaves out the other five nodes, the load
register that puts one core cycle between the copy and the acknowledge in the
RTL, and metastability beyond one missed capture.

Counterexamples and rules
=========================

Each counterexample below came from a version of a model, and each gives a rule
for the specification and a testbench case.

Short core reset leaves beats on the fill port
----------------------------------------------

When ``rst_n`` may rise before the L1 has reset its side, the L1 keeps the
remaining beats of the cancelled request on ``fill_valid`` after the block has
left reset. In the model the idle handler then sees a beat that it does not
expect. An RTL that took it would write it into the slot of its next request.

The rule is that the L1 must cancel its outstanding request and drop
``fill_valid`` on every ``rst_n`` assertion of the minimum length, before
``rst_n`` rises. The block raises ``fill_ready`` only while its handler waits
for beats of a request that the L1 has taken, and a beat offered at any other
time is a protocol error of the L1.

In the testbench, we hold ``rst_n`` low for exactly 16 cycles after the eighth
of 16 beats, and the L1 model drops ``fill_valid`` within that time. We then
send a fragment that misses and check its ``miss_data`` and result, and an
assertion checks that ``fill_valid`` is never high while the block has no
request outstanding.

ADDR entries must never exceed the free slots
---------------------------------------------

An early version of ``miss_fill.m`` let each lane move into ADDR on its own. A
lane then entered while another lane's entry held the other slot, and the
handler found no victim that ADDR did not use. The RTL is safe only because the
lanes move in lockstep, so ADDR holds one fragment per lane. A fragment uses at
most four tiles of a group (one per bank), and a lane that misses in a group
uses at most three slots there.

The rule is that every group must have at least four slots per lane, so that the
handler always finds a victim. With 16 slots and ``LANES`` at most 3 this holds
(12 of 16).

In the testbench, with ``LANES`` = 3, we send three fragments whose footprints
each cross a tile corner in the same group, all twelve tiles missing. The block
must send 12 requests, one at a time, and return all three results.

Victim among the unused slots
-----------------------------

A first version of ``tag_pipeline.m`` took the least recently used slot only if
no ADDR entry used it, and otherwise found no victim. In the failing case, lane
1 has filled slot 0 with tile 1 and then slot 1 with tile 0. Lane 0 then needs
tile 1, which sits in the least recently used slot, while lane 1 misses tile 2.
The correct victim is slot 1.

The rule is that the victim is the least recently used slot among those that no
ADDR entry uses, not the least recently used slot overall.

In the testbench, we fill all 16 slots of a group, then send a pair in which
lane 0 hits the least recently used tile and lane 1 misses. The request must be
sent and both results must return. A later fragment on lane 0's tile must send
no request, and one on the tile that was second least recently used must send
one.

Commit written during an open handshake is lost
-----------------------------------------------

A core reset in the middle of a commit leaves the node's request high until the
core, out of reset, has acknowledged it without copying and the acknowledge has
dropped again. A master that commits again at once after ``rst_n`` rises writes
its commit register while that request is still high. The node does not start a
second handshake, so the new configuration never becomes active.

The rule is that a commit write that arrives while the node's request is high is
ignored. After ``rst_n`` rises, the master must leave at least the minimum gap
after a commit (12 idle ring cycles) before its next write to the node.

In the testbench, we write a configuration and commit, assert ``rst_n`` in the
cycle after the request is raised and hold it for 16 core cycles, then wait 12
ring cycles, write a second configuration and commit. Fragments after the commit
must be filtered with the second configuration.

Request synchronizer through a core reset
-----------------------------------------

The core's request synchronizer is cleared with the core, so for two cycles after
release it shows no request even when one is high. A core that looks at it
earlier takes a request that was high through a long core reset for a new one.
It then copies staging that the master has partly rewritten during the reset,
and the pending configuration mixes two configurations. The same happens if the
core copies when it acknowledges a request already high after reset. The model
follows the RTL, which looks at the request for the first time two cycles after
release.

The rule is that after a core reset the core takes its first look at the
request only once its synchronizer has refilled, and acknowledges a request
that is high at that look without copying.

In the testbench, we commit, assert ``rst_n`` before the acknowledge returns and
hold it for 40 ring cycles, write new values to one field only during the reset,
then release it. No configuration must be applied, and after a full commit the
new values must be applied whole.

Staging write inside the commit's round trip
--------------------------------------------

With fewer than 6 idle ring cycles after a commit's data byte the master
rewrites staging while the request is still high. This confirms the minimum gap
of the specification with margin. The testbench case is the commit at exactly
the minimum gap, which the verification plan already lists.