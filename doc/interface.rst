Nobeoka-EQ interface
====================

This note gives everything that can be seen at the ports of ``nobeoka_eq``:
the port list, the datapath function, the model set format, the register and
memory map, and the outcome of every case where two requests meet on one
address or resource. A testbench written from this note alone must be able to
check every output in every cycle.

Clock edges are counted on ``clk`` unless a signal belongs to the
configuration port, whose edges are those of ``cfg_clk``. "Sampled at edge n"
means captured by the port registers at rising edge n. A signal that reads 1
"from edge a to edge b" changes at edge a and changes back at edge b.

Ports
-----

Every port is a scalar or a packed vector. Inputs are sampled on the rising
edge of their clock, and outputs change only after a rising edge of their
clock.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.1068 GHz (903.5 ps)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``smp_valid``
     - 1
     - in
     - ``clk``
     - the word on ``smp_data`` is valid
   * - ``smp_data``
     - 108
     - in
     - ``clk``
     - eighteen 6-bit two's complement samples
   * - ``ctl_commit``
     - 1
     - in
     - ``clk``
     - commit the shadow model set
   * - ``ctl_capture``
     - 1
     - in
     - ``clk``
     - capture trigger
   * - ``dec_valid``
     - 1
     - out
     - ``clk``
     - the decisions belong to a valid word
   * - ``dec_symbol``
     - 16
     - out
     - ``clk``
     - eight Gray-coded PAM4 decisions
   * - ``dec_soft``
     - 64
     - out
     - ``clk``
     - eight 8-bit two's complement soft values
   * - ``ft_in_valid``
     - 1
     - in
     - ``clk``
     - feedthrough valid, north side
   * - ``ft_in_data``
     - 256
     - in
     - ``clk``
     - feedthrough data, north side
   * - ``ft_out_valid``
     - 1
     - out
     - ``clk``
     - feedthrough valid, south side
   * - ``ft_out_data``
     - 256
     - out
     - ``clk``
     - feedthrough data, south side
   * - ``cfg_clk``
     - 1
     - in
     -
     - configuration clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - configuration reset, active low
   * - ``cfg_req``
     - 1
     - in
     - ``cfg_clk``
     - access request
   * - ``cfg_write``
     - 1
     - in
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 12
     - in
     - ``cfg_clk``
     - word address of 32-bit words
   * - ``cfg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - ``cfg_clk``
     - access acknowledge
   * - ``cfg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - read data
   * - ``test_mode``
     - 1
     - in
     - static
     - test mode, 0 in functional operation
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - 16
     - in
     - ``clk``, ``scan_in[2]`` on ``cfg_clk`` in shift
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``clk``
     - scan chain outputs

In the RTL ``scan_out`` is tied low and ``scan_in`` is unused. The chains are
stitched after placement, so only the netlist shifts through them. In the
netlist each ``scan_out`` is driven by the last flop of its chain, so its
value is unspecified while ``test_mode`` is 0. Every scan flop has only an
inverting output, so a chain of an odd length passes its data through
inverted.

Samples and decisions
---------------------

Sample ``i`` (0 to 17, oldest first) of a word is ``smp_data[6*i +: 6]``.
Samples 0 to 4 precede the word, samples 5 to 12 are its symbols 0 to 7, and
samples 13 to 17 follow it. We write ``x(j)`` for the sample at symbol
position ``j``, so ``x(j)`` is sample ``j + 5`` and ``j`` runs from -5 to 12.

Decision ``p`` (0 to 7) is ``dec_symbol[2*p +: 2]`` with soft value
``dec_soft[8*p +: 8]``.

The datapath has no stall and no enable. The word sampled at edge n, valid or
not, gives the decisions that are launched at edge n + 8 (latency 8 cycles),
and ``dec_valid`` at edge n + 8 equals ``smp_valid`` sampled at edge n.
``dec_symbol`` and ``dec_soft`` are therefore defined in every cycle, as the
function below of the word sampled 8 cycles earlier, computed with the model
set that applies to that word (see commit). The exceptions are the core reset
and the 8 cycles after it, in which ``dec_symbol`` and ``dec_soft`` are not
specified.

Function
--------

All arithmetic is on two's complement integers in full precision. The model
set (next section) gives for C channels (``CHANNELS``, 3 to 5; 4 in this
build):

- ``w1[c][k]``: layer 1 weights, channel c, tap k = 0 to 6
- ``w2[o][i][k]``: layer 2 weights, output channel o, input channel i, tap k = 0 to 2
- ``w3[i][k]``: output layer weights, input channel i, tap k = 0 to 2
- ``shift1[c]``, ``shift2[c]``, ``shift3``: shifts, 0 to 7
- ``table1[e]``, ``table2[e]``: 16 entries of 4 bits each, read as signed
- ``t0``, ``t1``, ``t2``: slicer thresholds, 8-bit signed

Layer 1 at positions q = -2 to 9 and channel c::

    acc1[q][c] = sum over k = 0..6 of w1[c][k] * x(q - 3 + k)
    a1[q][c]   = table1[code4(sat4(rq(acc1[q][c], shift1[c])))]

Layer 2 at positions q = -1 to 8 and output channel o::

    acc2[q][o] = sum over i < C, k = 0..2 of w2[o][i][k] * a1[q - 1 + k][i]
    a2[q][o]   = table2[code4(sat4(rq(acc2[q][o], shift2[o])))]

Output layer at positions p = 0 to 7::

    acc3[p]  = sum over i < C, k = 0..2 of w3[i][k] * a2[p - 1 + k][i]
    soft[p]  = sat8(rq(acc3[p], shift3))
    level[p] = (soft[p] >= t0) + (soft[p] >= t1) + (soft[p] >= t2)

with

- ``rq(a, s)`` = ``a`` for s = 0, else ``floor(a / 2^s) + bit (s - 1) of a``,
  which is ``floor((a + 2^(s-1)) / 2^s)``, a shift with round half up
- ``sat4(v)`` = v limited to -8 to 7, ``sat8(v)`` = v limited to -128 to 127
- ``code4(v)`` = the 4-bit two's complement code of v, 0 to 15, used as the
  table index

The level is coded on ``dec_symbol[2*p +: 2]`` as 0 = ``00``, 1 = ``01``, 2 =
``11`` and 3 = ``10`` (written most significant bit first), and ``dec_soft`` carries ``soft[p]``. The thresholds need not be in
order.

The widest sums occur at C = 5: ``acc1`` lies within -224 to 224, ``acc2`` and
``acc3`` within -120 to 120. Results are bit-exact against the reference
model in the ``model`` folder.

Model set format
----------------

A model set is a 512-bit vector ``M``. Bit b of the set is bit ``b mod 64`` of
word ``b div 64`` of the set's eight words. Every field is placed for C = 5.
Fields of channels at or above ``CHANNELS`` are ignored, as are the spare bits.

.. list-table::
   :header-rows: 1

   * - field
     - bits of ``M``
   * - ``w1[c][k]``
     - ``16*c + 2*k +: 2``
   * - ``w2[o][i][k]``
     - ``128 + 32*o + 6*i + 2*k +: 2``
   * - ``w3[i][k]``
     - ``288 + 6*i + 2*k +: 2``
   * - ``table1[e]``
     - ``320 + 4*e +: 4``
   * - ``table2[e]``
     - ``384 + 4*e +: 4``
   * - ``shift1[c]``
     - ``448 + 3*c +: 3``
   * - ``shift2[o]``
     - ``464 + 3*o +: 3``
   * - ``shift3``
     - ``480 +: 3``
   * - ``t0``, ``t1``, ``t2``
     - ``488 +: 8``, ``496 +: 8``, ``504 +: 8``

A weight is two bits, ``nonzero`` in bit 0 and ``neg`` in bit 1.

.. list-table::
   :header-rows: 1

   * - code
     - weight
   * - ``00``
     - 0
   * - ``01``
     - +1
   * - ``11``
     - -1
   * - ``10``
     - 0

Both codes with ``nonzero`` = 0 mean weight 0, so firmware that stores sign
and magnitude may leave the sign of a zero weight set.

Commit
------

``ctl_commit`` is sampled at every edge. A commit sampled at edge n is
accepted when the shadow set is complete, no load is running and the core is
out of reset. The words sampled at edges n + 1 and later are computed entirely
with the committed set, and the words sampled at edge n and earlier entirely
with the set before it, so no decision mixes two sets. A commit that is not
accepted changes nothing and sets the sticky flag ``COMMIT_IGNORED``.

An accepted commit sampled at edge n has these effects:

- The shadow set is frozen from edge n to edge n + 8.
- ``COMMIT_PENDING`` reads 1 from edge n + 1 to edge n + 8.
- A commit sampled at any of edges n + 1 to n + 8 is accepted, commits the
  same set again and starts the freeze again.
- A ``LOAD`` write held by the freeze starts its load at edge n + 9 at the
  earliest.

Six slices of a lane receive ``ctl_commit`` on the same edge and switch on the
same word.

Configuration port
------------------

The port carries one access at a time under a four-phase handshake on
``cfg_clk``:

1. The host sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req`` at the same edge or later.
2. The block raises ``cfg_ack`` when the access is done.
3. The host takes ``cfg_rdata`` (for a read) and drops ``cfg_req``.
4. The block drops ``cfg_ack``. The host may then start the next access.

``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` must stay stable from the
raising of ``cfg_req`` until ``cfg_ack`` is seen high. The host keeps
``cfg_req`` low while ``cfg_rst_n`` is low.

``cfg_rdata`` is cleared by a configuration reset, is loaded on the edge at
which ``cfg_ack`` rises (with the read data for a read and with zero for a
write), and holds its value otherwise.

An access normally takes 4 to 5 ``cfg_clk`` cycles from the edge at which
``cfg_req`` rises to the edge at which ``cfg_ack`` rises, and about 9 for the
whole handshake, since the request and the acknowledge each pass a two-stage
synchronizer. An access is held (``cfg_ack`` stays low) only in the cases
listed under "Accesses that meet".

Address map
-----------

``cfg_addr`` is a word address of 32-bit words. An address that the table
does not list reads as zero and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000 to 0x0FF
     - model store
     - read, write
     - 128 words of 64 bits: address a is half ``a[0]`` of word ``a[7:1]``
   * - 0x100
     - ``ID``
     - read
     - ``{16'h4E51, 8'h01, CHANNELS[7:0]}``
   * - 0x101
     - ``LOAD``
     - read, write
     - bits 3:0: model set index; a write starts a load
   * - 0x102
     - ``CAPTURE``
     - read, write
     - bit 0 ``ARM``, bit 1 ``ABORT``
   * - 0x103
     - ``STATUS``
     - read, write 1 to clear bits 11:8
     - see below
   * - 0x104
     - ``CAPTURE_COUNT``
     - read
     - bits 9:0: soft entries written by the current or last capture
   * - 0x800 to 0xFFF
     - capture memory
     - read
     - entry ``e = a[10:2]``, field ``a[1:0]``

Bits that the table does not name read as zero and are ignored on writes.

Model store
~~~~~~~~~~~

Model set s (0 to 15) occupies words 8s to 8s + 7 of the store, word 8s + j
holding bits ``64*j +: 64`` of the set. A write to a lower half (``a[0]`` =
0) is kept in a staging register and does not reach the store. A write to an
upper half writes the whole 64-bit word, ``{cfg_wdata, staging}``, and
leaves the staging register unchanged. A read of
either half reads the stored word. The staging register is cleared by a core
reset. The store keeps its contents through both resets.

LOAD
~~~~

Writing ``LOAD`` with index s starts a load of set s: the shadow-complete bit
is cleared, the set's eight words are read into the shadow registers, and the
bit is set again after the eighth word. ``LOAD_BUSY`` rises and
``SHADOW_COMPLETE`` falls at the edge at which the core makes the ``LOAD``
write, and both change back together 9 edges later.
A read of ``LOAD`` returns the index of the last load started (0 after a core
reset).

CAPTURE
~~~~~~~

Writing 1 to ``ARM`` arms the capture unit and writing 1 to ``ABORT`` stops a
running capture and disarms the unit. ``ABORT`` wins when both are written.
A read returns ``ARM`` as the armed state and ``ABORT`` as 0.

When ``ctl_capture`` is sampled high at edge n while the unit is armed, no
capture is running and the core is out of reset, a capture starts: the unit
is disarmed, ``CAPTURE_DONE`` and ``CAPTURE_COUNT`` are cleared, and the valid
words sampled at edges n + 1 and later become entries 0 to 511 in order.
Entry e holds the eight symbols (samples 5 to 12) of its word and the eight
soft values computed from that word. The capture ends, ``CAPTURE_DONE`` is
set and ``CAPTURE_RUNNING`` is cleared once the soft values of entry 511 are
written, 8 or 9 cycles after the word of entry 511 was sampled. A trigger
while the unit is unarmed or a capture runs changes nothing and sets the
sticky flag ``TRIGGER_IGNORED``.

After an ``ABORT``, entries 0 to ``CAPTURE_COUNT`` - 1 are whole entries of
the aborted capture. Words already in the pipeline at the abort get no soft
write, so entries at and above ``CAPTURE_COUNT`` are undefined: their symbol
fields may hold the aborted capture's words while their soft fields still
hold an earlier capture's values. Software must read no further than
``CAPTURE_COUNT``.

Capture memory reads
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``a[1:0]``
     - data
   * - 0
     - ``smp_data[61:30]`` of the word of entry e (bits 31:0 of its 48 symbol bits)
   * - 1
     - ``{16'h0000, smp_data[77:62]}`` of the word of entry e (bits 47:32)
   * - 2
     - soft values 0 to 3 of entry e, ``dec_soft[31:0]``
   * - 3
     - soft values 4 to 7 of entry e, ``dec_soft[63:32]``

A read while no capture runs returns the memory's contents: the last capture
that wrote the entry, or an unknown value for an entry never written since
power-up. A read while a capture runs is acknowledged at once with zero data
and sets the sticky flag ``CAPTURE_READ_BUSY``, so the port stays usable when
the sample stream stops in the middle of a capture.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``LOAD_BUSY``
     - a load is reading the store
   * - 1
     - ``SHADOW_COMPLETE``
     - the shadow holds a whole set
   * - 2
     - ``COMMIT_PENDING``
     - an accepted commit is still copying the set (shadow frozen)
   * - 3
     - ``CAPTURE_ARMED``
     - the capture unit is armed
   * - 4
     - ``CAPTURE_RUNNING``
     - a capture is running
   * - 5
     - ``CAPTURE_DONE``
     - the last capture wrote all 512 entries
   * - 8
     - ``COMMIT_IGNORED``
     - sticky: a commit was not accepted
   * - 9
     - ``TRIGGER_IGNORED``
     - sticky: a trigger came while unarmed or busy
   * - 10
     - ``CAPTURE_READ_BUSY``
     - sticky: a capture memory read was answered with zero
   * - 11
     - ``CORE_RESET``
     - sticky: the core was reset
   * - 19:16
     - ``SHADOW_SET``
     - index of the last load started

Other bits read as zero. Writing 1 to a sticky bit clears it, and a flag set
and cleared in the same cycle stays set.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - model store access while a load runs
     - held until the load ends, then made
   * - ``LOAD`` write while a load runs or a commit is pending
     - held until both end, then the new load starts
   * - commit and ``LOAD`` write on the same edge
     - either the commit is accepted and the load waits, or the load starts
       and the commit is ignored (``COMMIT_IGNORED`` set), never both
   * - commit while a load runs or the shadow is incomplete
     - ignored, ``COMMIT_IGNORED`` set
   * - commit while a commit is pending
     - accepted, the same set is committed again
   * - capture memory read while a capture runs
     - zero data at once, ``CAPTURE_READ_BUSY`` set
   * - capture memory read near a trigger
     - either outcome above, whichever state the core sees when it makes the access
   * - trigger while unarmed or running
     - ignored, ``TRIGGER_IGNORED`` set
   * - ``ARM`` and ``ABORT`` written together
     - ``ABORT`` wins
   * - ``ARM`` written while a capture runs, or as a capture starts
     - the unit is armed again for the next trigger
   * - ``ABORT`` written as a capture starts
     - no capture runs, ``CAPTURE_DONE`` and ``CAPTURE_COUNT`` are cleared
   * - write to capture memory, to a read-only register or to an unlisted
       address
     - acknowledged and ignored
   * - ``ctl_capture`` held high for two cycles
     - the second cycle is a trigger while running, ``TRIGGER_IGNORED`` set
   * - sticky flag set and cleared in one cycle
     - stays set
   * - configuration access while the core is in reset
     - held until the core leaves reset, then made

Resets
------

Each reset is asynchronous at its pin and acts through a two-stage
synchronizer in its own clock domain. It must be held low for at least 8
cycles of its domain's clock, with that clock running, and ``test_mode`` = 0.
A reset released between two rising edges takes effect in the block at the
second rising edge after its release, and the block accepts transfers from the
third edge on. A reset asserted between two rising edges acts at the second
rising edge after the pin falls: inputs sampled from that edge on are not
accepted, a commit or trigger sampled there sets no flag, and the outputs show
the reset from the third edge on (``dec_valid`` and ``ft_out_valid`` on
``clk``, ``cfg_ack`` and ``cfg_rdata`` on ``cfg_clk``).

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

- ``dec_valid`` and ``ft_out_valid`` are 0, and no sample word, commit,
  trigger or feedthrough word is accepted. A commit or trigger in reset sets
  no flag.
- The active model becomes the zero model (every weight, shift, table entry
  and threshold 0), under which every soft value is 0 and every decision is
  level 3 (``10``).
- The load, the capture unit (armed, running, done, count), the
  shadow-complete bit, the staging register and every sticky flag are
  cleared, and ``CORE_RESET`` is set.
- The model store and the capture memory keep their contents.
- A configuration access that arrives while the core is in reset is held and
  made after the reset, exactly once.

Configuration reset (``cfg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``cfg_ack`` and ``cfg_rdata`` are 0 and no request is accepted.
- The core side of the handshake is cleared through a synchronizer in the
  ``clk`` domain. A held access is cancelled. An access already issued to a
  memory or register finishes from the address and data held in the core, but
  without an acknowledge.
- The datapath, the model, the load, the capture and the status are not
  affected.

Feedthrough
-----------

The feedthrough has exactly two register stages. ``ft_out_data`` launched at
edge n + 1 equals ``ft_in_data`` sampled at edge n (in the convention by
which the decisions of a word sampled at edge n are launched at edge n + 8),
in every cycle and through both resets. ``ft_out_valid`` follows
``ft_in_valid`` the same way, and is 0 while the core is in reset and for the
two cycles after it.

Test
----

With ``test_mode`` = 1 both reset synchronizers are bypassed, so the resets
act directly from their pins. With ``scan_en`` = 1 every clock gate is open.
Both inputs are 0 in functional operation.
