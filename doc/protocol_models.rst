Protocol models
===============

Two Murphi models check the protocols that the control unit, the SDRAM
channel and the line sequencer share before their RTL is written. The stripe
protocol model follows frames and commands as messages between the host, the
link, the core and ctrl. The cache ring model follows one channel's fill and
its lanes cycle by cycle. Both are checked exhaustively with rumur, so every
interleaving at the chosen size is covered.

You run both models and their negative cases with::

   make -C formal model

The target installs nothing. It fails at once when rumur is missing, and it
fails when any case gives another result than the one it expects or when a
verifier runs longer than five minutes. The generated verifiers and their logs
are written to ``build/formal``. The verifiers are built with
``cc -O2 -mcx16 ... -lpthread`` and run on two threads.


Stripe protocol model
---------------------

The model (``formal/stripe_protocol.m``) contains these parts:

==================  ==========================================================
Part                Model
==================  ==========================================================
Host                opens the lowest stripe that is neither exposed nor held,
                    sends frames in order, resends from RESUME, and may OPEN,
                    CLOSE or ARM at any time
Wire                one frame in flight, which can be lost
Link A rx           sequence check with EXPECT and MAX_AHEAD, rx reset
Link B              abstracted as one event that commits its last frame
Crossing            depth one, emptied by a reset
Core DMA            writes a frame to the slot of its sequence number, then
                    sends a commit
Commit path         depth one, from the core to ctrl
Ctrl                RESUME, buffer states, the close drain and the pending
                    OPEN
Sequencer           priming, trigger, end of exposure or underrun
Core clock          lock loss, relock within 30 ms, relock after more than
                    30 ms
==================  ==========================================================

The size is two buffers, three stripes and three frames per half-stripe. Each
SDRAM frame slot holds the number of the stripe whose frame was last written
to it, or nothing when the slot was never written since OPEN or was cut by a
reset or lost in a long outage. The sequence start of every stripe is zero, so
frames of different stripes carry the same sequence numbers.

The model checks these properties:

* ownership: the DMA writes only a RECEIVING or GAP buffer, never the buffer
  that the sequencer holds, and a receiving buffer is never primed, armed or
  exposed
* data: every slot of a COMPLETE, PRIMING, ARMED or EXPOSING buffer holds that
  buffer's stripe
* order: a frame is written only when every lower slot holds its stripe, and
  RESUME never passes EXPECT
* GAP: the receiving buffer is GAP exactly while RESUME has not passed the
  highest number dropped as ahead
* liveness: from every reachable state all three stripes can still be exposed

The verifier also reports a state with no enabled rule, but the rx reset is
enabled in every state, so the liveness property is the real deadlock check.
Because a long outage frees every buffer and so ends any stuck state, the
model is also checked with the long outage removed.

Two cover properties show that a stripe completes after the host closed a
stripe whose last frame was lost, and that both buffers can be busy at once.

A message that its receiver does not expect fails an assertion. Examples are a
commit with no receiving stripe, a frame for the DMA with no receiving buffer
and the end of priming for a buffer that is no longer PRIMING.

Left out
~~~~~~~~

* Link B's frames, its sequence check and its resets. Link A stands for both.
* The crossing of commands from ctrl to the rx and core domains. OPEN, CLOSE,
  EXPECT reloads and the buffer base take effect in one step. The RTL must
  apply each of them as one update and hold ctrl until the rx domain has
  acknowledged it.
* Frame contents, addresses and line indexes. A slot stands for the words of
  one frame.
* Counters other than MAX_AHEAD, register frames, replies and status frames.
* Qualification of the ports and FCS errors. A corrupt frame acts as a lost
  one.
* The fit and the grid checks. ARM is refused only for the reasons that this
  model holds.
* Wire and crossing depths of two. A first run with depth two on the wire,
  crossing and commit path and free choice of the stripe number held 88 million
  states and was stopped after 21 minutes in its liveness phase, without a
  safety error. The model was cut to depth one and the host to the lowest
  eligible stripe.


Cache ring model
----------------

The model (``formal/cache_ring.m``) advances the whole channel by one core
cycle in each step. Each step checks the reads of the cycle, moves the lanes,
lets the sequencer start a line and lets the fill write one word unless the
SDRAM stalls. A stall and the trigger are free choices in every cycle.

The specification's numbers are scaled down with their relations kept:

==================  ================  ===========
Figure              Specification     Model
==================  ================  ===========
Ring depth R        256               8
Half window h       64                2
Window W = 2h + 1   129               5
Fill lead R - W     127               3
Words per line      68                2
Cycles per line     256               8
Lanes per channel   8                 3
Lane stagger        2 cycles          2 cycles
Stripe lines        1 to 240,000      1 to 11
==================  ================  ===========

The model contains only the rules that the specification states. A line y may
be computed when F >= min(y + h + 1, lines). The broadcast of line F may start
only when F < y + R - h, where y is the oldest line still being computed by any
lane of the channel. Priming fills lines 0 to h and computes line 0, and only
then is the stripe ARMED. The trigger starts the computation of line 1 while
line 0 is sent. During exposure the sequencer starts a line every 8 cycles and
never waits, and when the compute rule fails at a line start it reports an
underrun and stops the stripe.

A lane reads any line of its window in any cycle of its line, because its
source addresses depend on the displacement. The model therefore checks the
whole window in every cycle of every lane's line.

The model checks these properties:

* data: every line of every active lane's window is in its ring slot with all
  of its words
* ownership: the broadcast of line F never starts while the line in its slot
  is still in the window of the slowest lane, and F never passes
  y + R - h
* underrun: an underrun is reported at a line start exactly when a line of that
  window is missing from the ring
* rate: no underrun occurs while every line's broadcast stalls for at most two
  cycles, so a line takes at most 5 of its 8 cycles
* liveness: from every state the stripe can still end, finished or underrun

Deadlock detection is off, because a cycle step is always enabled. The liveness
property takes its place for priming and the end of the stripe.

Left out
~~~~~~~~

* The other channel, the blender's descriptors and the line buffer.
* Read latency inside a lane. A lane that reads a line after its own 256 cycles
  must keep that line in the oldest-line rule until its last read.
* Stripes longer than 11 lines. Every length from 1 to 11 is checked, which
  covers stripes shorter than the window and longer than the ring.


Rules decided
-------------

Both models needed rules that the specification does not state or states
differently. The run record lists the counterexample behind each one.

Stripe reception:

* OPEN takes only a FREE or BAD buffer. A PRIMING buffer is never taken.
* CLOSE, and the close that OPEN implies, stops acceptance on both links at
  once and then waits until RESUME equals EXPECT on each link. Only then is the
  buffer BAD, EXPECT and RESUME are loaded from SEQ_START and OPEN takes its
  buffer. OPEN and CLOSE are refused as busy during this wait.
* OPEN loads EXPECT and RESUME from SEQ_START and clears MAX_AHEAD.
* A commit equal to RESUME advances it by one. A commit behind RESUME changes
  nothing.
* OPEN and ARM are refused while the core is held in reset.

Failures:

* A reset of a link's rx domain or of the core domain empties that link's
  crossing, abandons the frame that the DMA is writing and discards the commits
  that ctrl has not taken. EXPECT is then loaded from RESUME.
* A core outage of more than 30 ms also closes the open stripe on both links
  and cancels a pending OPEN.
* A core lock loss returns a PRIMING or ARMED buffer to COMPLETE and ends an
  EXPOSING stripe with its buffer FREE.

Lanes and caches:

* The oldest line in the fill rule is the number of lines that the channel's
  last lane has finished, and never the sequencer's line index.
* The fill rule is checked when the broadcast of a line starts. The slot
  belongs to the fill from then until its last word.


Results
-------

Last run of ``make -C formal model`` (two threads):

=================================  ==========  ======  ======
Case                               States      Time    Result
=================================  ==========  ======  ======
stripe_protocol                    1,383,202   31 s    pass
stripe_protocol, no long outage    966,694     21 s    pass
cache_ring                         6,390       1 s     pass
=================================  ==========  ======  ======

The times are those of the verifier. Generating and compiling the 24 cases
takes most of the 3 minutes 25 seconds that the whole target takes. Every
negative case fails on the property that it expects.
