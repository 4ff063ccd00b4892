Protocol model
==============

The ray link (``shr_ray_link``) and the reorder buffer (``shr_rob``) share one protocol. The collector allocates reorder slots in order and sets a pending bit for every rayed lane. The ray queue sends one request per rayed lane, the ray unit returns each request once in any order, a return clears its pending bit, and the head slot retires when it has no pending bit left. A core reset abandons the requests in flight, and the hold-off after the reset keeps their returns out of the slots that are allocated again. This protocol is checked with two Murphi models, run by rumur, at the message level and at the cycle level. The numbers of the design are those of Interface, sections Ray requests and returns, Retire, Stall and flow control and Reset behaviour.

Running the models
------------------

``make model`` runs every check of the table in Results. The rules are in ``formal/model.mk``, which the top Makefile includes. Each run copies its model into ``build/murphi``, overrides the constants of its row, generates the verifier with ``rumur --threads 2 --pack-state off``, compiles it with ``gcc -O2 -mcx16`` and runs it under a limit of 300 s (``MODEL_TIMEOUT``). A run that is expected to pass must end with ``No error found``. A run that is expected to fail must stop on its named assertion. A run that times out, or ends in any other way, fails the target. The runs are chained so that only one verifier runs at a time. A run is repeated only when its model or ``formal/model.mk`` changes, so the stamps ``build/murphi/*.ok`` must be removed to run everything again. rumur is the Debian package (``apt-get install -y rumur``).

Message model
-------------

``formal/shr_ray_messages.m`` treats each agent as a state machine that reacts to messages, one message per step.

.. list-table::
   :header-rows: 1

   * - Agent
     - State
     - Actions
   * - Collector
     - allocation count
     - allocates the next slot in order with any ray mask while the buffer has a free slot
   * - Ray queue
     - queued bit per slot and lane
     - sends any queued request, in any order, once the reset and hold-off are over
   * - Ray unit
     - one entry per ray id with its age and a stale bit
     - takes a request, returns any request whose age is at least ``LATENCY_MIN``
   * - Reorder buffer
     - slot records, pending bits, visibility, ``STATUS[0]``
     - merges or drops a return, retires the head slot
   * - Reset
     - reset and hold-off state
     - asserts the core reset at any step, releases it after at least one time step
   * - Environment
     - none
     - sends a stray or duplicate return to any slot and lane that is not pending

Time is a step counter. The rule "time passes" adds one to the age of every request in flight and counts the hold-off down. It is disabled while a request has reached ``LATENCY_MAX``, so that request must be returned first. Every other action takes no time. The ray unit is not reset. At a reset its requests are marked stale and go on ageing.

Each request carries its allocation serial, the allocation count that filled its slot. The count is kept one bit wider than the slot index, so two tenants of one slot never share a serial. The visibility returned for a request is serial x LANES + lane, a value that no other request in flight can carry. A message that its receiver does not expect stops the check with an assertion: a request for a ray id that is still in flight, an allocation of an occupied slot, a return of a request that is neither pending nor a stray, and a retire of an empty slot.

Cycle model
-----------

``formal/shr_rob_cycles.m`` has one rule, "clock", that computes one cycle and updates every register at once. The rule set enumerates the inputs of the cycle: a group offered by the collector (none, or one of four ray masks), ``ray_req_ready``, the return presented on the port and ``ret_ready``. A second rule, "reset", is a cycle with the synchronized core reset high.

.. list-table:: State of the cycle model
   :header-rows: 1

   * - Table or register
     - Contents
   * - Slot records
     - valid, ray mask, serial, a requested bit per lane (the last two for checking only)
   * - Pending mask
     - one bit per slot and lane
   * - Ray-result memory
     - visibility per slot and lane, undefined until written and again after the slot retires
   * - Tail and head
     - allocation and retire counts, modulo twice the slot count
   * - Lane FIFOs
     - slot and serial per entry, entry 0 at the head
   * - Round-robin pointer
     - lane of the last request, the last lane after a reset
   * - Request register
     - valid, slot, lane, serial
   * - Return register
     - valid, slot, lane, visibility, and for checking only the serial and whether the return is stale or stray
   * - Retire read register
     - valid and serial of the group read from the memory
   * - Output register
     - two entries, serial only
   * - Stall condition and stall registers
     - the OR of the three stall conditions, and the stall one cycle later
   * - Hold-off counter
     - loaded with ``HOLDOFF`` during reset, counts down to zero
   * - Ray unit
     - one entry per age from 0 to ``LATENCY_MAX`` - 1, since at most one request is taken per cycle

In a clock cycle the model does the following, all from the register values at the start of the cycle:

#. The collector allocates the tail slot if a group is offered and the stall register is low. The records are written, the pending bits of the rayed lanes are set and the rayed lanes are pushed into their FIFOs.
#. The return register is compared with the pending mask. A pending return writes the ray-result memory and clears its bit. Any other return is dropped and sets ``STATUS[0]``.
#. The head slot starts its retire read when it is valid, has no pending bit and the output register will have room. The slot is freed at the end of the cycle, and the read group enters the output register one cycle later.
#. The request register is accepted when ``ray_req_ready`` is high. If it is empty or accepted, it is loaded from the next non-empty FIFO in round-robin order, or else, when every FIFO is empty, straight from the allocation with its next rayed lane in the same order (bypass).
#. The return on the port is taken into the return register when the hold-off counter is zero.
#. The stall condition register takes the three conditions and the stall register takes the condition register.

The reset cycle clears every register, loads the hold-off counter, marks the requests in flight as stale and lets the ray unit return into nothing. The memory is set to undefined, which stands for any old content.

Stray returns are offered in two forms, a copy of the return that is being merged (a duplicate one cycle later) and a return to a lane of the head slot that is not pending. The sticky ``STATUS[0]`` is not kept in the state, because nothing in the pipeline reads it. Its set term is checked instead, so every drop must be a stray and no stray may be merged.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
     - Message
     - Cycle
   * - Ownership
     - a merged return is not stale, not stray and carries the serial of the slot it is merged into, and no pre-reset return reaches the merge after the hold-off
     - yes
     - yes
   * - Data
     - every rayed lane of a retiring group has the visibility of its own request
     - at retire
     - at the retire read of the memory
   * - Order
     - the groups leave with serials 0, 1, 2 and so on from each reset
     - yes
     - yes
   * - No loss
     - every rayed lane is requested exactly once and merged before it retires, an unrayed lane is never requested, and only strays are dropped
     - yes
     - yes
   * - Deadlock freedom
     - liveness "everything drains": from every reachable state a state with no group, no request, no return and no hold-off can be reached
     - yes
     - yes
   * - Stall clears
     - liveness: from every reachable state a state with the stall low can be reached
     - no
     - yes
   * - No FIFO overflow
     - no push into a full lane FIFO, even one that pops in the same cycle
     - no
     - yes
   * - No reorder buffer overflow
     - an allocation never meets a valid slot
     - yes
     - yes
   * - No output overflow
     - the output register never takes a third group
     - no
     - yes
   * - Return and retire read
     - the retire read of a slot returns the merged value of every rayed lane, including a lane merged in the same cycle
     - no
     - yes

rumur checks a liveness property as "from every reachable state, some state that satisfies it can be reached". Since the environment choices include ``ray_req_ready`` and ``ret_ready`` high, returns and no new groups, this is the progress that is seen when the ray unit and the output cooperate.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Constant
     - Design
     - Message model
     - Cycle model
   * - Lanes
     - 8
     - 2
     - 2
   * - Reorder slots
     - 128
     - 3
     - 4
   * - Lane FIFO depth
     - 8
     - unbounded
     - 3
   * - ``STALL_LAG``
     - 2
     - not modelled
     - 2
   * - ``ROB_RESERVE``, ``RAY_FIFO_RESERVE``
     - 3, 3
     - not modelled
     - 2, 2
   * - Output register
     - 2 groups
     - not modelled
     - 2 groups
   * - Ray latency
     - 60 to 110 cycles
     - 1 to 2 steps
     - 2 to 3 cycles
   * - Hold-off
     - 110 cycles
     - 2 steps
     - 3 cycles

The cycle model runs its main check with both reserves equal to ``STALL_LAG``, the smallest value that holds, and the FIFO made shallower than the buffer so that a FIFO can fill before the buffer does. The run at the package margins uses ``STALL_LAG`` + 1 for both reserves, with a FIFO depth of 4. With four slots the buffer condition then rises as soon as one slot is busy and covers the FIFO condition, so that run checks progress at the package margins rather than the FIFO reserve.

Results
-------

All runs use two threads on the shared machine. The times are those reported by the verifier and include the liveness pass, which runs on one thread. Compiling each verifier takes about 2 s more, and ``make model`` takes 2 min 29 s in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Constants changed
     - Expected
     - Outcome
     - States
     - Rules fired
     - Time
   * - messages
     - none
     - pass
     - no error
     - 985123
     - 7683814
     - 18 s
   * - messages-short-holdoff
     - ``HOLDOFF`` = ``LATENCY_MAX`` - 1
     - fail
     - pre-reset return passed the hold-off
     - 1638
     - 5514
     - 0 s
   * - cycles
     - none
     - pass
     - no error
     - 837692
     - 7511661
     - 52 s
   * - cycles-holdoff-margin
     - ``HOLDOFF`` = ``LATENCY_MAX`` - 1
     - pass
     - no error
     - 837527
     - 7510484
     - 54 s
   * - cycles-package-margins
     - ``FIFO_DEPTH`` = 4, both reserves ``STALL_LAG`` + 1
     - pass
     - no error
     - 101417
     - 693083
     - 6 s
   * - cycles-short-holdoff
     - ``HOLDOFF`` = ``LATENCY_MAX`` - 2
     - fail
     - pre-reset return passed the hold-off
     - 30824
     - 131234
     - 0 s
   * - cycles-small-rob-reserve
     - ``ROB_RESERVE`` = ``STALL_LAG`` - 1
     - fail
     - allocation meets an occupied slot
     - 25076
     - 84195
     - 0 s
   * - cycles-small-fifo-reserve
     - ``RAY_FIFO_RESERVE`` = ``STALL_LAG`` - 1 (``FIFO_RESERVE`` in the model)
     - fail
     - ray FIFO overflow
     - 3293
     - 8871
     - 0 s
   * - cycles-retire-on-merge
     - ``RETIRE_ON_MERGE`` = true
     - fail
     - retire read misses a return
     - 279
     - 616
     - 0 s

The verifier stops at its first error, so the states of a failing run are those explored up to the counterexample. That count changes from run to run, because the two threads race to the first error. Run on past the first error (``--max-errors``), the short hold-off of the message model also merges a pre-reset return into a reallocated slot and sends a new request with the ray id of a stale one. The short hold-off of the cycle model also merges a pre-reset return into a reallocated slot, in 620 of the 3120 error states found.

Rules for the RTL
-----------------

The models fix the following points, which Interface leaves open. The RTL must follow them, because the results above hold only for this behaviour.

#. The latency of a ray is counted in edges. A request sampled by the handshake at edge A has its return sampled into the return register at edge A + L, with L from 60 to 110.
#. ``ray_req_valid`` is low in every cycle in which the synchronized core reset is high, including the first one, so that no request is accepted on the edge that ends a reset cycle. The request register alone does not give this, because it is only cleared at that edge.
#. The hold-off counter is loaded with ``RAY_HOLDOFF_CYCLES`` in every reset cycle and counts down by one per cycle after the reset. The return register takes the port only while the counter is zero and the reset is low. A return presented in any of the 110 cycles after the reset is therefore dropped, and no flag is set.
#. With rules 1 to 3 the hold-off has exactly one cycle of margin for a reset of one cycle. A hold-off of ``LATENCY_MAX`` - 1 still passes and ``LATENCY_MAX`` - 2 fails. Moving the hold-off test from the return register to the merge stage, one cycle later, uses up this margin.
#. During the hold-off the request register is not loaded, neither from a FIFO nor by bypass, so ``ray_req_valid`` comes straight from a register. The collector goes on allocating, and the FIFO and buffer conditions stall it.
#. The return register is checked against the registered pending mask. A merge writes the ray-result memory and clears the pending bit at the same edge.
#. The head slot starts its retire read only when the registered pending mask of the slot is empty. The mask after the merge of the current cycle must not be used, because the memory would then be read before the merged visibility is written.
#. The retire read starts only when the output register count plus the read in flight is at most 1 plus the output pop of the current cycle (an entry present and ``ret_ready`` high). The pop term is needed for one group per cycle with two output entries, and it makes ``ret_ready`` a path into the read enable.
#. The head slot is freed at the edge that ends its read cycle and may be allocated again in the next cycle. The allocation and retire counts carry one bit more than the slot index, to tell a full buffer from an empty one.
#. The stall condition register holds the OR of the three conditions of the current cycle, and the stall register takes it one cycle later. Three separate condition registers with an OR in front of the stall register behave the same.
#. A push into a full lane FIFO is an overflow even when the FIFO pops in the same cycle.
#. A group bypasses the FIFOs only when every FIFO is empty, the request register is empty or accepted in the same cycle, and the hold-off is over. The bypass lane is the first rayed lane after the lane of the last request in round-robin order, and the others are pushed. Every request, a bypass included, moves the round robin.
#. A stray or duplicate return is detected only while its pending bit is clear. A duplicate that arrives after its slot has been allocated again with the same lane rayed is merged, and cannot be told from the return of the new request.

Counterexamples and testbench cases
-----------------------------------

Each counterexample below must become a testbench case on the RTL, with the design numbers.

Short hold-off, message model
  A group with both lanes rayed is allocated in slot 0 and the request of lane 0 is taken by the ray unit. The core reset is asserted for one step and released, one step passes, and the stale request returns with the hold-off already at zero. It finds slot 0 free, is dropped and sets ``STATUS[0]``. If a new group with lane 0 rayed is allocated in slot 0 before the return, the stale visibility is merged into it instead. The testbench case issues a request, asserts ``rst_n`` for the minimum time right after the request handshake and returns the request at 110 cycles. The return must be dropped without setting ``STATUS[0]``.

Short hold-off, cycle model
  Group 0 (no rays) goes to slot 0 and group 1 (both lanes rayed) to slot 1. The request of slot 1, lane 0 is accepted on the edge before a one-cycle reset. After the reset the hold-off is one cycle, group 0 again takes slot 0 and then a new group takes slot 1 with lane 0 rayed, in the same cycle as the stale return reaches the port at the maximum latency. In the next cycle the return finds the new pending bit set and is merged. The testbench case repeats this with the real numbers: a request accepted on the last edge before the synchronized reset, a reset as short as the synchronizer allows, two groups right after the reset of which the second is rayed on the same lane, and the stale return at 110 cycles with a visibility that differs from the new return. The new group must retire with its own visibility and ``STATUS[0]`` must stay clear. A second case presents stray returns in the 110th and the 111th cycle after the reset. The first must be dropped silently and the second must set ``STATUS[0]``.

Reorder buffer reserve of one
  Group 0 has lane 1 rayed and ``ray_req_ready`` stays low, so the head cannot retire. Unrayed groups follow in every cycle. The condition rises with three slots busy, the stall follows two cycles later, and in between a fifth allocation meets slot 0. The testbench case offers back-to-back groups behind a rayed head group with ``ray_req_ready`` low. The reorder buffer must stop at 127 busy slots (125 when the condition rises, plus two), and ``smp_ready`` must fall.

Lane FIFO reserve of one
  Group 0 has both lanes rayed, lane 0 takes the request register by bypass and lane 1 is pushed. Groups rayed on lane 1 only follow in every cycle with ``ray_req_ready`` low. The FIFO of lane 1 reaches its depth before the stall takes effect and the next push overflows. The testbench case offers back-to-back groups rayed on one lane with ``ray_req_ready`` low. That lane FIFO must peak at 7 entries (5 when the condition rises, plus two) besides the request register.

Retire on the merge cycle
  A group with lane 1 rayed is the only group. Its request is accepted and returns at the minimum latency. In the cycle in which the return register merges it, the head slot is seen as ready and its retire read takes the memory content from before the write. The testbench case returns the last ray of the head group with the output register empty and ``ret_ready`` high, then again with the output register holding one and two groups, and checks the retired visibility of that lane every time.

Duplicate return
  No counterexample was found. The testbench case returns a request and repeats the same return in the next cycle, for the head slot and for a younger slot. The repeat must be dropped, ``STATUS[0]`` must be set and the retired groups must not change.

What the models leave out
-------------------------

* The feeder, map read, broadcast and tile stages are not modelled. The collector either offers a group or not in each cycle, and the stall stops the offer.
* The filtered visibility and class of the lanes are not modelled. The output register carries the serial only, so lane data are checked when they leave the ray-result memory and the output register is trusted to copy them.
* The register port is left out. ``RAY_ENABLE`` is replaced by a free ray mask per group, and the write of 1 to ``STATUS[0]`` is not modelled.
* The ray link's output register and spare are not modelled. In the design the ray queue's request register is accepted by the link whenever the hold-off is over and the spare is empty, even while ``ray_req_ready`` is low, so up to two more requests wait behind it. The model's request register stands for the link's output register and is accepted only by ``ray_req_ready``.
* The two-flop reset synchronizer is not modelled. The cycle model sees the synchronized reset, at least one cycle long. A longer reset only adds margin to the hold-off.
* In the cycle model, stray returns are limited to the two forms described above, to keep the run under five minutes. Strays to lanes of younger slots are covered by the message model only.
* The message model has no stall, no FIFO order and no output register, and its ray queue may send requests in any order.
* The sizes are far below the design, as listed under Sizes. The hold-off and reserve results are stated relative to ``LATENCY_MAX`` and ``STALL_LAG`` and carry over to the design numbers under the rules above, but the models do not check 128 slots or 8 lanes.
