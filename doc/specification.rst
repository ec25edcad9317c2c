Pungwe-NNE specification
========================

Pungwe-NNE scores 64 pose hypotheses of a lidar scan against a k-d tree map.
Each sensor point is turned into 64 map-frame queries, one per hypothesis.
Each query is searched in the k-d tree of its map quadrant for the nearest map
point, and the squared point-to-plane distance to that point, truncated, is
added to the hypothesis's likelihood. When a segment of points ends, the block
streams one 32-bit score per hypothesis.

The block runs at 850 MHz (1.176 ns) in ASAP7. It is built as two kinds of
hardened partition under a top level:

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - Cells (estimate)
   * - ``search_tile``
     - ``u_tile0`` to ``u_tile3``
     - query queue, context state and rotation, split-node unit, stack unit,
       leaf unit, distance lanes, minimum tree, plane scorer, result sender,
       fill writer
     - 23,000 each
   * - ``pose_transform``
     - ``u_transform``
     - point buffer, pose table, transform datapath, query sender, fill writer
     - 20,000
   * - ``pungwe_nne``
     - top
     - AHB-Lite slave and registers, fill port and crossing FIFO, fill
       distributor, query router, result merge, likelihood table, segment
       tracker, score output, reset synchronizers
     - 10,000

The ports and registers, and the outcome wherever two requests meet, are in
the interface description (*Pungwe-NNE interface*). This page describes what
happens inside.

Data formats
------------

All coordinates are two's complement. The reference model
(``model/pungwe_model.py``) computes the same integers as the RTL, so scores
compare exactly.

Sensor point
~~~~~~~~~~~~

A sensor point arrives as one 64-bit word on ``point_data``. Its LSB is 1/256 m,
so the sensor range is about 512 m.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - x, signed
   * - 35:18
     - y, signed
   * - 53:36
     - z, signed
   * - 54
     - last point of the segment
   * - 63:55
     - reserved, ignored

Pose
~~~~

A pose is one 256-bit word of the pose table. The rotation entries are signed
Q2.16 (one LSB is 2\ :sup:`-16`) and the translation is in 1/256 m.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 18k+17 : 18k
     - rotation entry r\ :sub:`ij` with k = 3i + j (row i, column j), signed 18 bits
   * - 185:162
     - t\ :sub:`x`, signed 24 bits
   * - 209:186
     - t\ :sub:`y`, signed 24 bits
   * - 233:210
     - t\ :sub:`z`, signed 24 bits
   * - 255:234
     - reserved, written as zero

Map coordinate and transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A map coordinate is signed 16 bits with an LSB of 1/64 m. The map origin is the
corner common to the four quadrants.

For each axis i the transform computes, in full precision,

.. code-block:: none

   S_i = r_i0 * p_x + r_i1 * p_y + r_i2 * p_z + t_i * 65536
   v_i = (S_i + 131072) >> 18          (arithmetic shift, so rounding is half up)

and then saturates ``v_i`` to the range -32768 to 32767. A query whose
``v_i`` had to be saturated on any axis is flagged as outside the map. ``S_i``
needs 41 bits.

Query
~~~~~

A query is 57 bits on the query links.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - x, map coordinate
   * - 31:16
     - y, map coordinate
   * - 47:32
     - z, map coordinate
   * - 53:48
     - hypothesis
   * - 54
     - segment parity
   * - 55
     - last query of the segment
   * - 56
     - outside the map

The query goes to the tile of its quadrant, ``tile = 2 * y[15] + x[15]``: tile 0
holds x >= 0 and y >= 0, tile 1 x < 0 and y >= 0, tile 2 x >= 0 and y < 0, and
tile 3 x < 0 and y < 0. A query flagged outside the map goes to no tile.

Split node
~~~~~~~~~~

Each tile's tree has 255 split nodes, numbered 1 (the root) to 255, and 256
leaf buckets, numbered as nodes 256 to 511 (bucket ``b`` is node ``256 + b``).
The children of node ``n`` are ``2n`` and ``2n + 1``, so every path from the
root to a bucket has exactly eight split nodes. Node ``n`` is stored in bits
``32 * (n mod 2) + 31 : 32 * (n mod 2)`` of word ``n / 2`` of the split-node
RAM. Word 0 holds the root in its upper half, and its lower half is unused.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - split value, signed map coordinate
   * - 17:16
     - axis: 0 is x, 1 is y, 2 and 3 are z
   * - 31:18
     - reserved, written as zero

Leaf point
~~~~~~~~~~

A bucket holds four points. Points 0 and 1 of bucket ``b`` are in word ``b``
of leaf RAM A (point 0 in bits 63:0), and points 2 and 3 are in word ``b`` of
leaf RAM B (point 2 in bits 63:0).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - x, map coordinate
   * - 31:16
     - y, map coordinate
   * - 47:32
     - z, map coordinate
   * - 52:48
     - normal n\ :sub:`x`, signed 5 bits
   * - 57:53
     - normal n\ :sub:`y`, signed 5 bits
   * - 62:58
     - normal n\ :sub:`z`, signed 5 bits
   * - 63
     - empty slot when set (the map image writes code 0x8000)

The normal is the surface's unit normal scaled by 15 and rounded, so a
component lies in -15 to 15.

Stack entry
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - node, 2 to 511
   * - 19:9
     - plane distance ``a``, the magnitude of the split difference saturated
       to 2047 (32 m)
   * - 27:20
     - ``below``, the smallest ``a`` of the entries beneath this one, as a
       distance code

A distance code is eight bits that round a distance of 0 to 2047 down. A
distance under 32 is its own code. A larger distance ``v`` whose highest set
bit is bit ``k`` has exponent ``e = k - 4`` and mantissa ``m = v >> e`` (16 to
31), and its code is ``32e + m``. The code decodes to ``m << e``. Codes keep
the order of the distances they stand for, so they compare as integers, and a
decoded distance is never larger than the original, which keeps the search's
pruning safe.

Result
~~~~~~

A result is 31 bits on the result links.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - hypothesis
   * - 6
     - segment parity
   * - 30:7
     - squared point-to-plane distance, saturated to 2\ :sup:`24` - 1

Search
------

Distances
~~~~~~~~~

For a query q and a leaf point p, with ``d = q - p`` on each axis (17 bits
signed):

.. code-block:: none

   dist = dx*dx + dy*dy + dz*dz            (34 bits unsigned)
   e    = nx*dx + ny*dy + nz*dz            (24 bits signed)

``dist`` chooses the nearest point and ``e`` is its point-to-plane distance.
The result's distance is ``min(e*e, 2**24 - 1)``. A query that never accepts
a point (every slot it visited was empty) returns 2\ :sup:`24` - 1.

A context's best squared distance ``best`` starts at 2\ :sup:`34` - 1, which
is larger than any ``dist``. The search starts with this largest radius and
only the score is truncated, because a point beyond the truncation radius can
still lie close to the query's plane.

Operations
~~~~~~~~~~

A context holds one query and issues one operation in each of its slots.

**Descend** at split node ``n``. The split node is read, then

.. code-block:: none

   diff = q[axis] - split                  (17 bits signed)
   near = 2n + 1 if diff >= 0 else 2n
   far  = 2n     if diff >= 0 else 2n + 1
   a    = min(|diff|, 2047)

If ``a*a < best`` the far child is pushed with ``a``. The context then goes to
``near``: a descend if ``near`` is below 256, else a leaf visit of bucket
``near - 256``.

**Leaf** at bucket ``b``. Both leaf RAMs are read and each lane computes
``dist`` and ``e`` for one point. The minimum tree takes the smallest ``dist``
among the points that are not empty, the lowest point number winning a tie.
If that ``dist`` is below ``best``, it becomes ``best`` and its ``e`` is kept.
The leaf count goes up by one, and the next operation is decided:

1. After the fourth leaf (the first and three extra), the search ends.
2. If the cached entry is valid and ``a*a < best``, the context takes it.
3. Otherwise the cached entry, if any, is dropped. If the stack RAMs hold
   entries and ``min_a*min_a < best``, the next operation is a pop.
4. Otherwise the search ends.

**Pop**. The two entries below the cache are read, ``E1`` at depth
``depth - 1`` and ``E2`` at ``depth - 2`` (when ``depth`` is at least 2).
If ``E1`` has ``a*a < best`` the context takes it and ``depth`` falls by one.
Otherwise, if ``E2`` has ``a*a < best``, the context takes it and ``depth``
falls by two. Otherwise both are dropped, ``depth`` falls by two (to no less
than zero), and the next operation is another pop if ``depth > 0`` and
``min_a*min_a < best``, else the search ends.

Taking an entry means going to its node: a descend below 256, else a leaf
visit. A search that ends sends its result and frees the context.

Stack
~~~~~

The entry pushed last stays in a cache register, so a leaf visit decides on it
without a read. A push first writes the valid cache entry to the stack RAMs at
``depth``, with ``below`` set to the code of ``min_a``, lowers ``min_a`` to the
cache's ``a`` where that is smaller (or sets it to that ``a`` when the RAMs
were empty), raises ``depth`` by one, and then puts the new entry in the cache.
Depth ``k`` of context ``c`` is word ``8c + k/2`` of stack RAM ``k mod 2``, so
a pop reads one entry from each stack RAM.

``min_a`` is a register per context that holds a lower bound on ``a`` over the
entries in the stack RAMs (the cache is not counted). A pop that takes ``E1``
sets ``min_a`` to the decoded ``below`` of ``E1``. A pop that takes ``E2``, or
that drops both entries with entries left beneath them, sets it to the decoded
``below`` of ``E2``. A pop that empties the stack RAMs sets ``min_a`` to 2047,
which is not used until the next push. The test ``min_a*min_a < best`` in the
leaf and pop rules lets the search end in one compare once ``best`` has fallen
to the stack's smallest plane distance.

The entries on the stack always belong to distinct tree levels, ordered from
the root up, so at most eight are held (the cache and seven in RAM) against a
capacity of sixteen.

Slot costs
~~~~~~~~~~

A query that never backtracks costs nine slots: eight descends and one leaf.
Each extra leaf costs the pops that reach an entry inside the radius, the
descends below that entry, and the leaf.

The reference model counts slots with exactly these rules
(``python3 model/throughput.py``). On the workload case, one draw of the
throughput workload (Throughput), a query costs 15.06 slots on average, and
the busiest tile (tile 3, 2,069 queries) averages 15.73, within the budget of
16 at four lanes on that draw; over draws of the workload the busiest tile
reaches up to 16.9 (Throughput). With a single lower-bound register in place of
``below`` the same draw costs 16.41 slots a query, which is why a stack entry
carries ``below``. With two lanes that draw costs 17.94 slots a query.

Tile
----

Rotation
~~~~~~~~

Eight contexts share the tile in a fixed rotation. Context ``c`` owns every
cycle ``t`` with ``t mod 8 = c``, and in that slot it issues exactly one
operation. A free context whose slot comes up takes the oldest query from the
query queue and issues the root's descend in the same slot.

Each memory is touched at one fixed offset from the start of the owner's slot,
so the rotation alone keeps two contexts off one port:

.. list-table::
   :header-rows: 1

   * - Memory
     - Offset
     - Access
   * - split-node RAM
     - 0
     - read by a descend
   * - leaf RAMs A and B
     - 0
     - read by a leaf visit
   * - stack RAMs 0 and 1
     - 3
     - write by a descend that pushes with a valid cache, read by a pop

Every state change of an operation is made by offset 7, before the context's
next slot. A leaf visit, from the bucket read to the best-distance update and
the decision on the next stack entry, therefore completes in 8 cycles.

With ``LANES`` = 2 a leaf visit takes two slots: the first reads leaf RAM A
(points 0 and 1) and updates ``best``, the second reads leaf RAM B (points 2
and 3), updates ``best`` and decides. Points are compared in the same order, so
the results equal those of four lanes.

Fill against search
~~~~~~~~~~~~~~~~~~~

A fill write has priority over a search access to the same macro in the same
cycle. An operation that loses any of its accesses has no effect at all (no
push, no update of ``best``, no change of node or depth) and is repeated whole
in the context's next slot. With ``LANES`` = 2 each slot of a leaf visit is an
operation of its own. Results are therefore those of the map as written at the
time of each access.

Queue, contexts and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The query queue holds ``QUEUE_DEPTH`` queries. Its credit goes back to the top
when a context takes a query. A context whose search ends puts its result in
its own result register and is free in its next slot, so it loses no slot
between queries. The result sender takes one result a cycle from the result
registers, in rotation order, while it holds a credit of the top's result
buffer. A search takes at least nine slots, so the register is normally
empty long before the context's next search ends. If it is still full then,
because the top has held back its credits, the context waits in its slots
until the register empties.

Top
---

Router and results
~~~~~~~~~~~~~~~~~~

The router takes queries from the transform in order. A query flagged outside
the map is scored at once as truncated, without a search. Any other query goes
to the tile of its quadrant when that tile's credit counter is not zero, and
otherwise waits, holding the queries behind it.

The result merge takes one result a cycle into the likelihood table, from the
router's outside-map scores and the four tiles' result buffers in rotation.

Likelihood table
~~~~~~~~~~~~~~~~

Word ``h`` of the 64x64 table holds hypothesis ``h``: bank 0 in bits 31:0 and
bank 1 in bits 63:32. A segment uses the bank of its parity. A result adds
``min(distance, TRUNC)`` into its word's half by read-modify-write, with the
sum saturated at 2\ :sup:`32` - 1. Each write uses the table's write mask to
change only its own half, so results of the two banks never disturb each
other. A result that follows another for the same hypothesis and bank before
that write lands takes its old sum from the adder, not from the macro.

A written bit per hypothesis and bank (128 flops) makes a segment's first
result write its value instead of adding it. The bits are cleared by the core
reset and as each score leaves.

Segments
~~~~~~~~

The transform tags each query with the segment's parity, which starts at 0
after reset and flips after each segment's last point. The last point of a
segment closes a partial group, and its last query (hypothesis 63 of the
group's last point) carries the last-of-segment bit.

The segment tracker counts, for each parity, the queries that are routed and
not yet scored. It closes a segment when its last query has been routed and
that count is zero. The 64 scores then leave in hypothesis order, read from
the table in cycles when no result needs the read port. A bank is busy from
its segment's first routed query until its last score has left. While a bank
is busy, with its segment closed or still searching, the router holds the next
query of that parity, which is the first query of a new segment, and the
credit links hold the transform behind it.

Transform
---------

The point buffer collects groups of four points, or fewer when the last point
of a segment closes the group. For each group it works hypothesis-major: one
pose read, then one query for each point of the group, for hypotheses 0 to 63.
The datapath takes one query a cycle. A second group can be collected while
the first is sent.

Fill
----

A fill beat is 64 bits. The fill writers assemble whole words, because the
macros have no write mask, and write a word when its last beat arrives: beat 1
for a leaf word, beat 3 for a pose word, and beat 0 for every other word. A
beat below the last is held in the writer until the word's last beat. The
held beats are cleared by the core reset, so the master must send every beat
of a word after a reset. The address map is in the interface description.

Throughput
----------

A tile completes one operation a cycle, and the block has 32 contexts, so one
query every four cycles needs an average of 16 slots per query or fewer,
counted on the busiest tile. The goal is set for this workload: one 128-point
segment against a map of a 22 x 18 m room around the map origin (a floor,
walls 3.5 m high, four boxes, four pillars and a ramp) sampled on a 0.5 m
voxel grid, each tile holding its quadrant extended by 2 m, at most 1,024
points a tile. The sensor stands near the origin, 1.8 m above the floor, and
its points come in strided azimuth order: successive points are a quarter
turn apart, so that each group of four falls in the four quadrants under the
true pose. The 64 hypotheses lie within 1.5 degrees of yaw, 0.5 degrees of
tilt and 0.25 m of the true pose, which is hypothesis 0. 8,192 queries at one
per four cycles take 32,768 cycles, and the goal is a segment in under 35,000
cycles.

The router sends in order, so a tile that falls behind holds the queries of
the other tiles behind its own. Each group's four points go to four tiles,
and each tile gets the 64 hypotheses of one point, which cost about the same.
The query queue must therefore let the faster tiles run well ahead. On the
workload case, one draw of the scan and the hypotheses, the model's
cycle-by-cycle estimate of the segment is 35,774 cycles with a queue of 8
queries, 34,470 with 16 and 33,487 with 32, so ``QUEUE_DEPTH`` is 32, which
leaves 4% of margin on that draw, whose busiest tile's own 32,545 slots set
the floor. The
one-quadrant worst case takes an estimated 122,526 cycles.

The goal does not hold for the workload as a whole. Over 200 draws of it (100
draws of the scan and the hypotheses in the room of the test cases, and 100
rooms with the objects placed elsewhere), the model gives 31,917 to 36,307
cycles, median 34,040, and 35 draws take 35,000 cycles or more, because the
busiest tile's average moves between draws by more than the margin and reaches
16.1 to 16.9 slots a query on the largest; the RTL takes 36,320 cycles on the
largest (``python3 model/throughput.py --draws 1-100``,
``tests/throughput/run_draws.sh``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk`` (core)
     - ``clk``
     - 1.176 ns
     - 10 ns
   * - ``fabric_clk``
     - ``fabric_clk``
     - 2.352 ns, asynchronous to ``clk``
     - 10 ns

In ``func`` both ``scan_enable`` and ``test_mode`` are 0. In ``shift`` both
are 1, and the tester holds ``rst_n`` and ``fabric_rst_n`` high for the whole
shift, since in ``test_mode`` they clear the flops directly. Only the top has ``fabric_clk``, which clocks the AHB slave and the
write side of the fill FIFO.

``rst_n`` resets the core domain and ``fabric_rst_n`` the fabric domain. Each
pin enters its own clock, and the other clock, through a reset synchronizer of
two flops. The pin clears the second flop asynchronously, so the synchronized
reset is asserted as soon as the pin falls, before any clock edge and from any
power-on state, and it is released only after the pin's rise has passed both
flops. The logic behind it uses synchronous resets, because no ASAP7 scan flop
has an asynchronous reset. In ``test_mode`` the synchronizer is bypassed, so
that the reset pin controls the flops directly. The partitions register the
core reset once more at their port.

A pin that falls between two clock edges reaches some flops before the next
edge and others after it, so for one edge the state is partly reset. That edge
is made harmless as follows:

* The port handshakes are gated by the synchronized resets, so ``point_ready``
  and ``score_valid`` fall and ``fill_stall`` rises as the pin falls, and no
  transfer is made while the flops behind a port still hold their old or
  power-on state.
* A partition takes the reset through its own register, so all of its logic
  sees it at the same edge.
* At the top, no address or data register that feeds a macro has a reset, and
  every macro write is formed from registers of the previous edge, so the
  partly reset edge can drop a whole write or let a whole one through but never
  write to another address.
* Where the AHB slave and the register block use the other clock's reset as an
  enable, they take its assertion at the edge after it falls, through one
  register, so that neither an ERROR response nor a register write that the
  reset leaves in place can be half done.
* The AHB slave is cleared at every fabric edge while ``fabric_rst_n`` is low,
  whatever access was under way. Only while the pin is high again and the
  synchronized reset is still held does it keep a transfer taken in that
  cycle or the two before, so that a transfer in the first cycle after the
  release is answered normally.

Floorplan
---------

The outline is an L whose northeast notch is taken by the CPU cluster's L2.
The partitions stand in two rows with 10.8 um channels between them, which
keeps every partition on the row and M4 grid and stays inside the 12 um
limit. The sizes below were derived from the first synthesis and placement
(runs ``synth-2``), and are first cuts until the routed partitions fix them.

.. list-table::
   :header-rows: 1

   * - Block
     - x (um)
     - y (um)
     - Size (um)
     - Orientation
   * - tile 0
     - 0 to 133.92
     - 144.72 to 278.64
     - 133.92 x 133.92
     - R0
   * - tile 1
     - 144.72 to 278.64
     - 144.72 to 278.64
     - 133.92 x 133.92
     - MY
   * - port strip
     - 0 to 7.56
     - 0 to 133.92
     - 7.56 wide
     -
   * - transform
     - 7.56 to 98.28
     - 0 to 133.92
     - 90.72 x 133.92
     - R0
   * - tile 2
     - 109.08 to 243.00
     - 0 to 133.92
     - 133.92 x 133.92
     - R0
   * - tile 3
     - 253.80 to 387.72
     - 0 to 133.92
     - 133.92 x 133.92
     - R0
   * - hub
     - 387.72 to 417.96
     - 0 to 144.72
     - 30.24 wide
     -
   * - notch (L2)
     - 278.64 to 417.96
     - 144.72 to 278.64
     - 139.32 x 133.92
     -

The die is 417.96 x 278.64 um less the notch, 97,803 um2. Points enter on
the west edge level with the transform's point pins, and their port buffers
stand in the port strip between the edge and the transform: with the
transform on the edge itself, the buffers were legalized 93 um east of their
pins, past the transform, and each point net crossed it twice. The fabric port, the
AHB-Lite slave and ``fabric_clk`` sit on the south edge under the hub, and
``clk``, the resets and the scan ports at the foot of the channel between the
transform and tile 2. Scores leave on the notch's inner edge above the hub.
The router is gathered where the transform's corner meets the row channel:
in the channel between the transform and tile 2, and on into the row channel
over tile 2. It takes a query from its input buffer's head, picks the tile by
quadrant and credit, pops the buffer and loads the tile's query register in
one cycle, so its cells stand together beside its input, and only its
registered queries and the tiles' registered credits cross the channels, each
with 0.8 of the period between its register and a tile's pin. The flow lays
the router's cells there, in their placed order, after global placement. The
hub holds the likelihood table and the top's own logic.
The result merge is gathered at the hub's north end, where the row channel
meets the hub. Its arbiter grants, selects and pops its four result buffers in
one cycle, so the buffers must stand beside the arbiter and not beside their
tiles: then only the tiles' registered results and the buffers' registered
credits cross the channels, each a flop-to-flop path of up to about 330 um.
The flow moves the merge's cells there, in their placed order, after global
placement. The fill distributor's address and data and the core reset reach
several partitions on one net each. After global placement the flow gives each
partition a branch of its own, behind a buffer beside the driver, so that each
branch is buffered along a straight route to its partition and the hold delay
for the nearest tile stays on that tile's branch. Each tile keeps its link pins on its east edge and its clock
pin at the middle of that edge, so every pin edge faces a channel or the hub.

Inside a tile the two leaf RAMs face each other across the distance lanes:
leaf RAM A is mirrored (MY) on the west edge and leaf RAM B unmirrored east of
the lanes, because a RAM's pins lie on one edge and its body blocks M1 to M4.
The split-node and stack RAMs stand between the lanes and the context logic.
The transform's pose RAM is mirrored on its west edge.

Partitions route signals to M5 and carry their supply pins on M5. The top adds
M6 pairs (0.288 um) and M7 pairs (0.544 um) every 5.4 um over the whole
outline, joins the partitions' M5 pins from M6, and routes to M7. One M6 pair
centres 0.54 um from the mid-height of each partition row, because the drop
analysis draws a partition's current from the middle of its pins, and the
likelihood table's RAM gets M5 straps of its own every 1.08 um. The SoC must
feed every M7 strap from M8 pairs every 18.09 um (Pungwe-NNE integration
notes, Power); sparser feeds miss the top's 2% of static drop. A partition's
abstract obstructs M1 to M5 only over the box of its own shapes, which leaves
bands up to 2.16 um wide open at its outline; the top obstructs them as well,
so that a net crossing a partition runs on M6 and M7, where its slew holds,
and not on M2 and M3 along a band, where no repeater can stand.

The top's clock runs along the channels. ``clk`` enters at the foot of the
channel between the transform and tile 2, and two trunks of repeaters, 90 um
apart on the channels' centre lines, carry it from the port's buffer: one to
a buffer beside each partition's clock pin, and one, behind a root buffer of
its own, to a tap in each channel that holds the top's registers (the west,
middle and north channels, the west half of the row channel, and the hub).
Each tap drives a tree of its own over its channel's registers. The taps are
delayed to the latest tap, and the taps' root until the top's registers
arrive at least as late as the latest partition's registers, that is its
pin's arrival plus the insertion delay that its timing view states; the
earlier partitions are then delayed to the same mean. The SRAM of the
likelihood table hangs on the hub's tree. The top routes its clock on M6 and
M7.

Sizes and margins
~~~~~~~~~~~~~~~~~

Utilization is the placed standard-cell area (taps, buffers and the clock
tree included, fill and decap excluded) over the core area less the macro
footprints. A tile's core of 129.6 x 129.6 um less its five macros (3,346 um2)
leaves 13,450 um2, so 52% allows 6,994 um2 of cells. The transform's core of
86.4 x 129.6 um less its pose RAM (1,556 um2) leaves 9,641 um2, so 55% allows
5,303 um2.

Long wires are repeated at most every 80 um. On M4 (20.3 ohm/um and
0.19 fF/um in the platform's wire estimates) a BUFx4f that drives 80 um
into one flop comes to an estimated 75 ps of slew at SS, which leaves room
under the 150 ps limit for a route that runs half as long again round a
macro or along a channel. Repeaters that the repairs add are sized for the
slew of their own net, at most 90 ps on the estimate, from BUFx2 up to
BUFx12f. Revision B's tighter 110 ps limit reuses the same spacing and
sizing with a lower target.

Outline for the freeze
~~~~~~~~~~~~~~~~~~~~~~

The routed partitions fix the outline. With the clock tree, hold buffers,
routing repair and ECO in place, the final tile holds 6,936 um2 of cells
(51.6%, run ``route-2``) and the final transform 5,243 um2 (54.4%, run
``route-4``). Partition outlines move in steps of 2.16 um, the pitch common
to the rows and the M4 tracks. One step less on a tile's side takes 280 um2
from its free core and would put it at 52.7%, and one step less on the
transform's width would put it at 56.0%, so both keep their first-cut
sizes.

.. list-table::
   :header-rows: 1

   * - Block
     - Outline (um)
     - Free core (um2)
     - Cells (um2)
     - Utilization
     - Target
   * - tile
     - 133.92 x 133.92
     - 13,450
     - 6,936
     - 51.6%
     - 52%
   * - transform
     - 90.72 x 133.92
     - 9,641
     - 5,243
     - 54.4%
     - 55%

The die is therefore the L of 417.96 x 278.64 um less the notch, 97,803 um2,
with the 7.56 um port strip on the west edge, and the notch that the SoC
keeps for the L2 is 139.32 x 133.92 um (x 278.64 to 417.96, y 144.72 to
278.64). The routed top (run ``route-2``) holds 2,578 um2 of its own cells in
the channels and the hub, 8.8% of its free core, routed without a violation;
the hub's width of 30.24 um is kept. The top's routing left no overflow and
no violation, so the outline does not limit it; its open timing rests on its
clock tree, not on its area.

Every partition port is registered inside the partition, so a path between
levels runs from a flop in one to a flop in another. Each partition keeps 0.2
of the period (235 ps) between its pin and its register, and the top keeps
0.45 (529 ps) between the pins. The remaining 177 ps cover the 35 ps
uncertainty, about 55 ps of derate, setup and the skew between the levels'
clock trees. A longer top link gets a pipeline stage, which the credits
absorb. An SRAM read leaves 1,176 ps less 35 ps uncertainty less about 240 ps
of derated access, about 0.9 ns, to the first flop.

For hold, a partition input that a register of the top drives changes no
earlier than 25 ps after the mean clock arrival, the least clock-to-output of
those registers at the fast corner. The scan inputs and the transform's
points come straight from the top's pins, and in ``shift`` so does the
reset, through the top's test multiplexers; these inputs may change at the
mean arrival itself, as the top's pins may, so their minimum input delay is 0.

Design for test
---------------

Every flop except the synchronizers' first stages is on a scan chain, with
separate chains for ``clk`` and ``fabric_clk``. The reset synchronizers'
second stages are the kit's flop with a clear, which has no scan twin, so each
gets a scan multiplexer on its data input and starts the top's chain of its
clock. Each tile has a clock gate for
each context's state and one for each lane's pipeline. Its query queue writes
each entry through a clock gate of its own instead of an enable on every flop,
which halves the queue's area. Every clock gate is an ICG behind the
``clock_gate`` wrapper whose test enable is ``scan_enable``.

RTL changes and freeze
----------------------

Before the freeze, the first full pass from trial netlist to GDS changed the
RTL once:

* **Resets asserted asynchronously** (top: ``reset_synchronizer``,
  ``pungwe_nne``, ``ahb_slave``, ``control_registers``). The reset
  synchronizers had synchronized assertion as well as release, so from a
  power-on state of ones the logic ran for two core cycles after ``rst_n``
  fell, and the gate-level simulation saw two scores leave during reset. The
  pin now clears each synchronizer's second flop, the port handshakes are
  gated by the synchronized resets, and the AHB slave and the register block
  take the other clock's reset at the edge after it falls (Clocks, resets and
  modes). The synchronizer moved from the common units to the top, its only
  user.

The partitions' RTL has not changed since the trial netlist.

The RTL is frozen. Each change since the freeze is listed here with its
reason:

* **The AHB slave's clear at a fabric reset** (top: ``ahb_slave``,
  ``pungwe_nne``). Reason: a failing test of the top-level bench. The slave
  kept a transfer taken in the last two fabric cycles through its synchronous
  clear, so that a transfer in the first cycle after ``fabric_rst_n`` rises is
  answered while the synchronized reset is still held. The same exception held
  the reset off at its assertion: after an access taken one or two edges
  before the pin fell, or from a power-on state, ``ahb_hreadyout`` stayed low
  or ``ahb_hresp`` rose for up to two fabric edges of the reset, against the
  interface description (Resets) and the AMBA AHB specification (Clock and
  reset). The exception now holds only while the pin is high again, which
  the slave reads from the pin itself.

Sign-off's ``rtl`` check compares each level's final netlist with the RTL
register by register, and ``equiv`` compares the synthesized netlist with the
final one. Both pass on both revisions of both partitions and of the top,
whose netlists are built from the changed RTL (runs ``route-6`` and
``revb-6``); at the top the 16 compare points of ``ahb_hrdata`` rest on random
simulation (20,000 cycles) rather than on a proof.
