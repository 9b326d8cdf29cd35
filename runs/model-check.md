# Protocol models, model check

Both Murphi models were checked with rumur v2025.02.02 on two threads, with
`make -C formal model`. The stripe protocol model was first written with the
reception and failure rules as the specification states them. Each rule that
gave a counterexample was then changed behind a switch (`FIX_*` in
`formal/stripe_protocol.m`), so the run can turn any one fix off again and
show its counterexample. The cache ring model found no counterexample with the
rules as stated. Its mutations show that each of its checks can fail.

```
make -C formal model
  rumur --threads 2 --deadlock-detection stuck|off -o <case>.c <case>.m
  cc -O2 -mcx16 -o <case> <case>.c -lpthread
  timeout 300 ./<case>
```

## Counterexamples in the stripe protocol

**OPEN takes a PRIMING buffer** (`stripe_take_priming`). The specification
lets OPEN take any buffer that is "neither armed nor exposing nor complete and
unexposed", which includes PRIMING. Stripe 0 completes, the host arms it, and
OPEN of stripe 1 takes the buffer while it is primed. The check
`sequencer does not own the opened buffer` fails. Fix: OPEN takes only a FREE
or BAD buffer.

**Frames of a closed stripe reach the DMA** (`stripe_no_drain`). The frame
stream carries no stripe number, and CLOSE acts at once. A frame accepted
before CLOSE is still in the crossing and the DMA writes it to the buffer that
CLOSE has just made BAD, and after a following OPEN to the new stripe's buffer.
The check `DMA writes only a receiving buffer` fails after 99 states. Fix: a
close stops acceptance at once and completes only when RESUME equals EXPECT,
and OPEN waits for it.

**OPEN keeps the old RESUME** (`stripe_open_keeps_resume`). The specification
loads EXPECT from SEQ_START at CLOSE and says nothing of RESUME. After a
reopen RESUME is 1 and EXPECT is 0, and `RESUME never passes EXPECT` fails.
With that invariant off, an rx reset then loads EXPECT with 1, frame 1 is
written while slot 0 is empty and `frames written in order` fails, so the
stripe would complete without frame 0. Fix: OPEN and CLOSE load EXPECT and
RESUME from SEQ_START.

**EXPECT reloaded under frames in flight** (`stripe_no_flush`). An rx reset
loads EXPECT from RESUME while frame 0 is still in the crossing. Its commit
then moves RESUME past EXPECT. With the invariant off, a commit issued before a
core lock loss reaches ctrl after a long outage has freed both buffers, and
`commit has a receiving stripe` fails. Fix: either reset empties the link's
crossing, abandons the DMA frame and discards the commits not yet taken, and
only then is EXPECT loaded from RESUME.

**Long outage leaves the stripe open on the link** (`stripe_outage_keeps_open`).
The specification sets both buffers FREE but leaves the link's open stripe.
The host's next frame is accepted and reaches the DMA with no receiving
buffer, and `DMA frame has a receiving buffer` fails. Fix: a long outage also
closes the stripe on both links and cancels a pending OPEN.

## Negative runs

Each mutation below breaks one rule of the fixed model. A case with further
properties off shows that the next check also catches the fault.

| Case | Mutation | Fails on |
|---|---|---|
| stripe_resume_on_accept | RESUME advances on acceptance, not on commit | frames written in order |
| stripe_resume_on_accept_data | same, order check off | complete, armed or exposed buffers hold their stripe |
| stripe_close_waits_for_end | close drain also waits for the last frame, no long outage | liveness "every stripe can still be exposed" |
| stripe_trigger_lost | trigger never starts an armed stripe | liveness "every stripe can still be exposed" |
| stripe_gap_sticky | GAP never returns to RECEIVING | GAP holds exactly while RESUME has not passed the highest drop |
| ring_lead_plus_one | fill allowed one line further | fill lead within the ring |
| ring_lead_plus_one_owner | same, lead invariant off | fill never overwrites a line the slowest lane still needs |
| ring_lead_plus_one_read | same, both off | lane reads only whole lines of its window |
| ring_lane0_oldest | oldest line taken from lane 0 | fill never overwrites a line the slowest lane still needs |
| ring_gate_short | compute rule F >= y + h | lane reads only whole lines of its window |
| ring_gate_short_exposure | same, read check off | gate passes only with the window in the ring |
| ring_gate_long | compute rule F >= y + h + 2 | underrun only when the window is missing |
| ring_never_armed | priming never ends | liveness "the stripe ends" |
| ring_slow_fill | six stall cycles a line allowed | no underrun while the fill keeps its rate |

In `stripe_resume_on_accept_data` frame 0 is accepted and RESUME moves to 1.
An rx reset then empties the crossing and loads EXPECT from RESUME, so frame 0
is never taken again. Two more resets do the same to frame 1, frame 2 commits,
and the stripe completes with slots 0 and 1 empty.

The first mutation in `stripe_close_waits_for_end` passed, because the long
outage frees every buffer and so rescues any stuck close. The case was rerun
with the long outage removed and then failed liveness as expected. For the
same reason the fixed model is also checked without the long outage
(`stripe_no_long_outage`), and it passes.

The run script was also seen to fail. In its first run seven expectations did
not match: five cases failed on another property first, one liveness case
stopped on its cover properties and one mutation passed. It printed
`FAIL: 7 case(s) did not give the expected result` and exited non-zero. With
rumur removed from PATH, `make -C formal model` printed
`FAIL: rumur not found, install the rumur package` and stopped.

## Final results

```
PASS stripe_protocol: no error, 1383202 states, 8648647 rules fired in 31s. (31 s)
PASS stripe_no_long_outage: no error, 966694 states, 5746214 rules fired in 21s. (21 s)
PASS cache_ring: no error, 6390 states, 25040 rules fired in 1s. (1 s)
PASS: every case gave the expected result
real	3m24.578s
```

| Model | Before the cut | After the cut |
|---|---|---|
| stripe_protocol | depth 2 on wire, crossing and commits, any stripe opened: 88 million states, stopped after 21 min in the liveness phase, no safety error | depth 1, lowest eligible stripe: 1,383,202 states in 31 s, pass |
| cache_ring | 6,390 states in 1 s, pass | no cut |

The cover properties were hit: a stripe completes after a close that waited for
its last frame (47,400 hits), both buffers busy (224,000), underrun reached
(108), stripe finished (22).

Not checked: link B as a second sequence check, the crossing of commands from
ctrl into the rx and core domains (taken as one step), depths above one, and
read latency inside a lane. The state counts of failing cases change a little
from run to run, because the verifier runs on two threads.

## Release on commit c448786

`make release` from a clean checkout ran `make model` on commit c448786 in
4.5 min. Every one of the 25 cases gave the expected result, with the state
counts above:

```
PASS stripe_protocol: no error, 1383202 states, 8648647 rules fired in 47s. (47 s)
PASS stripe_no_long_outage: no error, 966694 states, 5746214 rules fired in 29s. (29 s)
PASS cache_ring: no error, 6390 states, 25040 rules fired in 0s. (0 s)
PASS: every case gave the expected result
```
