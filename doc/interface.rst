Interface
=========

Adamello-SHR takes groups of eight shadow samples, filters each against a double-buffered shadow map, sends occlusion rays for the samples whose class is enabled for rays, and retires the groups in order. This chapter gives what is seen at the ports and registers of ``shr_top`` and of the filter tile ``shr_tile``, with every number that a testbench needs. All values are unsigned unless a field is marked signed. Bit 0 is the least significant bit, and a record is listed from its most significant field down.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.943 ns (1.06 GHz). Every port below is timed on it, except the register port.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to nothing in particular. It is synchronized into ``clk`` by two flip-flops and then acts synchronously.
   * - ``cfg_clk``
     - in
     - Register port clock, 4.0 ns, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - Register port reset, active low, synchronized into ``cfg_clk`` by two flip-flops.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in[175:0]``, ``scan_out[175:0]``
     - in, out
     - Scan chains. Bits 47 to 0 are the top's own chains, and bits 48 + 16t + k are chain k of tile t. Functional logic never reads ``scan_in``, and ``scan_out`` is low until the chains are stitched in layout.

Samples
-------

``smp_valid``, ``smp_ready`` and ``smp_data[767:0]`` form a valid/ready link. A group is accepted on a rising edge of ``clk`` at which both ``smp_valid`` and ``smp_ready`` are high. ``smp_data`` must be stable while ``smp_valid`` is high and ``smp_ready`` is low. ``smp_valid`` may fall before the group is taken, which withdraws the offer. The block's own ``ray_req_valid`` and ``ret_valid`` stay high, with their data stable, until the transfer or a core reset. ``smp_ready`` comes straight from a register and may fall while ``smp_valid`` is low.

Lane k occupies ``smp_data[96k+95:96k]``. Every lane of a group is a valid sample.

.. list-table:: Sample record (96 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 95:94
     - cascade
     - 0 to 3
   * - 93:81
     - u
     - texel coordinate, unsigned 5.8
   * - 80:68
     - v
     - texel coordinate, unsigned 5.8
   * - 67:44
     - depth
     - receiver depth, 24 bits
   * - 43:28
     - gx
     - depth gradient along u, signed, receiver depth LSBs per texel
   * - 27:12
     - gy
     - depth gradient along v, signed, receiver depth LSBs per texel
   * - 11:0
     - tag
     - returned in the ray request

A screen tile is exactly 256 groups. Groups are counted from the end of a core reset, and groups 256i to 256i + 255 are filtered against map i.

Shadow-map fill
---------------

``fill_valid``, ``fill_ready`` and ``fill_data[255:0]`` form a valid/ready link with the same rules as the sample link. A map is exactly 256 beats, counted from the end of a core reset, and beat n of a map carries one 4x4-texel block:

.. list-table:: Fill beat n
   :header-rows: 1

   * - Item
     - Value
   * - cascade
     - n[7:6]
   * - block row, block column
     - n[5:3], n[2:0]
   * - texel (row 4 n[5:3] + ty, column 4 n[2:0] + tx)
     - ``fill_data[16(4ty+tx)+15 : 16(4ty+tx)]``

Map depths are 16 bits. The block takes beats of map i + 1 while screen tile i is resolved, and may accept up to five beats of map i + 2 ahead of time. No group of screen tile i is filtered before map i is complete. Meanwhile the sample input holds at most the first two groups of the screen tile, and ``smp_ready`` is low while it holds two. Fill and samples are otherwise independent, and either may run ahead.

Ray requests and returns
------------------------

``ray_req_valid``, ``ray_req_ready`` and ``ray_req_data[63:0]`` form a valid/ready link with the rules above. ``ray_ret_valid`` and ``ray_ret_data[17:0]`` carry returns, at most one per cycle, with no back-pressure.

.. list-table:: Ray request (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:57
     - slot, the reorder buffer slot of the group, allocated in order, from slot 0 after each core reset
   * - 56:54
     - lane
   * - 53:42
     - tag
   * - 41:40
     - cascade
   * - 39:16
     - receiver depth, as in the sample
   * - 15:0
     - blocker depth, the filter's blocker average

.. list-table:: Ray return (18 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 17:8
     - ray id, equal to bits 63:54 of its request
   * - 7:0
     - visibility, 0.8

The ray unit returns each request once, 60 to 110 cycles after it was accepted, in any order.

A return is taken when the pending bit of its slot and lane is set. The visibility is written for that lane and the pending bit clears in the same cycle. A return whose pending bit is clear (a stray or duplicate return) is dropped and sets bit 0 of STATUS. While the core is in reset and for 110 cycles after the synchronized reset ends, every return is dropped without setting the flag, and ``ray_req_valid`` is low. Counting the synchronizer, no request leaves earlier than 114 edges after ``rst_n`` rises.

Retire
------

``ret_valid``, ``ret_ready`` and ``ret_data[127:0]`` form a valid/ready link. Groups retire in the order they were accepted, one per transfer. Lane k of the group occupies ``ret_data[16k+15:16k]``.

.. list-table:: Retire lane (16 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:4
     - visibility, 0.12
   * - 3:2
     - class: 0 lit, 1 shadowed, 2 penumbra, 3 depth-ambiguous
   * - 1
     - rayed
   * - 0
     - zero

A group retires once all its lanes are filtered and every ray of the group has returned. The visibility of a rayed lane is its ray return's visibility v widened by bit replication to {v[7:0], v[7:4]}. Otherwise it is the filtered visibility. The class is always the filter's class.

Filter
------

Each lane is filtered by one tile with an F x F footprint, where F is the parameter ``FOOTPRINT`` (3 to 5) and h = floor((F - 1) / 2). The arithmetic below is exact integer arithmetic. Every step is given per axis for u, and v is treated alike with rows in place of columns.

Footprint and weights:

* s = u - 128, in units of 1/256 texel, so that texel centres lie on integers.
* i0 = floor(s / 256), from -1 to 31, and f = s - 256 i0, from 0 to 255.
* Tap column a, for a = 0 to F - 1, is x(a) = clamp(i0 - h + a, 0, 31). A footprint past the map edge repeats the edge texel.
* The tap weight is w(a) = 256 - f for a = 0, f for a = F - 1, and 256 for the taps between.
* The clamped footprint spans columns su = clamp(i0 - h, 0, 31) to eu = clamp(i0 - h + F - 1, 0, 31).

Receiver-plane bias, with d the receiver depth, b the bias of the sample's cascade (BIAS0 to BIAS3) and fu, fv the fractions f of the two axes:

* pu = floor(gx fu / 256) and pv = floor(gy fv / 256), rounding towards minus infinity.
* base = d - b - pu - pv.
* The receiver depth at tap (a, b') is t = base + gx (a - h) + gy (b' - h). It always fits a 26-bit signed value.
* t is clamped to 0 to 0xFFFFFF, and r = floor(t / 256) is its top 16 bits.
* The tap is lit when r is at most the map depth m at (cascade, row y(b'), column x(a)). Otherwise the tap is a blocker.

Visibility and blocker depth:

* V is the sum of w(a) w(b') over the lit taps, from 0 to 65536 (F - 1)^2.
* The visibility is V / (16 (F - 1)^2) rounded to the nearest integer, ties to even, and then limited to 0xFFF. A fully lit footprint therefore gives 0xFFF, the same value as a fully visible ray return.
* n is the number of blockers among all F^2 taps, zero-weight taps included, and S is the sum of their map depths. The blocker depth is floor(S / n), and 0 when n = 0.

Class, with d16 = floor(d / 256), the lit threshold L, the shadow threshold T and the ambiguity threshold A of the registers, checked in this order:

#. depth-ambiguous when n > 0 and the signed difference d16 - blocker depth is less than A,
#. lit when the visibility is at least L,
#. shadowed when the visibility is at most T,
#. penumbra otherwise.

A lane is rayed when bit c of RAY_ENABLE is set, c being its class.

Window selection
----------------

The feeder reads an 8x8-texel window for each beat and broadcasts it to all eight tiles. The window base (bu, bv) is a multiple of four from 0 to 24 on each axis, so the window is four whole blocks, one from each bank. The window covers texels bu to bu + 7 and bv to bv + 7 of one cascade.

A group is issued in one or more beats. At each beat the waiting lanes are those not yet taken, and at the first beat every lane waits.

#. c is the cascade of the lowest-numbered waiting lane, and the candidate lanes are the waiting lanes of cascade c.
#. On each axis, the base is the smallest su of the candidates, rounded down to a multiple of four and limited to 24.
#. A candidate fits when su >= bu, eu <= bu + 7, sv >= bv and ev <= bv + 7.
#. If the lowest-numbered waiting lane does not fit, the base on each axis is taken from that lane alone: its su rounded down to a multiple of four and limited to 24, and the same for v. That lane then fits, so every beat takes at least one lane.
#. The beat takes every candidate that fits, and they stop waiting. The beat that leaves no lane waiting is the group's last.

A group whose lanes all lie in one window of one cascade takes one beat, and the feeder issues one such group per cycle. A group that needs k beats occupies the feeder for exactly k cycles, and its first beat leaves in the cycle in which the group reaches the feeder.

Throughput and latency
----------------------

With every group in one window, at most one rayed lane per group, ``ret_ready`` high, ``ray_req_ready`` high, fill ahead of the samples and no register access, the block accepts one group per cycle without a gap, across screen tile boundaries too.

With no stall and an empty ray queue, ``ray_req_valid`` rises for a rayed lane at most 13 rising edges after the edge that accepted its group. The bound holds for the first rayed lane of a group that takes one beat. Each further rayed lane of the group follows one edge after the one before, and a group of several beats adds the cycles that it occupies the feeder beyond one. A stall adds its length.

Stall and flow control
----------------------

One global stall holds the feeder, the map read stage, the broadcast register, every tile stage and the collector. It is raised when the reorder buffer has at most three free slots, when a lane FIFO of the ray queue has at most three free entries, or when the retire output holds two groups and ``ret_ready`` is low. These conditions are registered, and the stall is registered again from them, so the pipeline moves at most two further groups after a condition arises. The reserve of three covers those two and one spare. Ray requests, ray returns and retirement go on during a stall, so a stall always clears.

While stalled, the map read stage presents the addresses of its beat again with the chip enable high in every cycle, so that the window read is repeated and never lost.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on ``cfg_clk``. Its inputs are sampled and its outputs change on rising edges of ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cfg_req``
     - in
     - request, held high until ``cfg_ack`` is high
   * - ``cfg_we``
     - in
     - 1 write, 0 read
   * - ``cfg_addr[7:0]``
     - in
     - word address
   * - ``cfg_wdata[31:0]``
     - in
     - write data
   * - ``cfg_ack``
     - out
     - acknowledge
   * - ``cfg_rdata[31:0]``
     - out
     - read data, valid while ``cfg_ack`` is high, zero for a write

#. The requester sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, in the same cycle or earlier, and keeps them stable until step 3.
#. The block performs the access once, in the ``clk`` domain, and raises ``cfg_ack``.
#. The requester lowers ``cfg_req``.
#. The block lowers ``cfg_ack``. The next request may be raised in the cycle after ``cfg_ack`` is seen low.

An access takes about four ``cfg_clk`` cycles and six ``clk`` cycles from ``cfg_req`` to ``cfg_ack``, and the requester must not rely on any figure. ``cfg_clk`` may stop between accesses, once ``cfg_ack`` has been seen low.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read
     - 0x53485201
     - block identity
   * - 0x01 to 0x04
     - BIAS0 to BIAS3
     - read, write
     - 0
     - [15:0] signed bias of cascades 0 to 3, in receiver depth LSBs, subtracted from the receiver depth
   * - 0x05
     - THRESHOLD
     - read, write
     - 0x00000FFF
     - [11:0] lit threshold L, [27:16] shadow threshold T
   * - 0x06
     - AMBIGUOUS
     - read, write
     - 0x00000040
     - [15:0] ambiguity threshold A
   * - 0x07
     - RAY_ENABLE
     - read, write
     - 0x00000008
     - [3:0] one bit per class, bit c enables rays for class c
   * - 0x08
     - STATUS
     - read, write 1 to clear
     - 0
     - [0] stray ray return seen

Unused bits read as zero. Addresses that are not listed read as zero and ignore writes.

A register write can meet traffic. The bias and thresholds are taken into the broadcast register with each beat, so every lane of a beat uses one set of values. RAY_ENABLE is applied to the lanes of each beat as the collector takes them. For the beats in flight when a write lands, which value each uses is free, so the beats of one group may differ. Traffic that must see the new values is started after ``cfg_ack`` of the write has been seen. A write of 1 to STATUS[0] in the cycle in which a stray return arrives leaves the flag set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ray return and the retire read of the same slot
     - The retire read of a slot starts only in a cycle after its last pending bit has cleared, so it always reads the returned visibility.
   * - Two returns for the same slot and lane
     - The first is taken. The second finds its pending bit clear, is dropped and sets STATUS[0].
   * - Fill of a buffer and reads of it around the buffer swap
     - Each beat carries its buffer select through the read stage. A fill write to a buffer is held back in every cycle in which the read stage holds a beat of that buffer, stalled or not, so no fill beat is lost and no window mixes two maps.
   * - A screen tile ends before the next map is complete
     - The front buffer becomes invalid when the last beat of its screen tile leaves the feeder. The feeder waits until the other buffer is complete, then swaps and goes on.
   * - A register write and a beat using the same register
     - Free order, as under Register port.

Reset behaviour
---------------

A core reset (``rst_n`` low for at least two ``clk`` cycles) clears the sample input, the feeder, both map buffer valid bits and the fill counter, every tile's valid bits (through the tile's ``rst`` pin), the collector, the reorder buffer, the ray queue, the retire output and the configuration registers. The synchronized reset is asserted from the second ``clk`` edge at which ``rst_n`` is sampled low to the second edge at which it is sampled high. Throughout that time ``smp_ready``, ``fill_ready``, ``ray_req_valid`` and ``ret_valid`` are low, so nothing is taken or offered in the first two cycles after ``rst_n`` rises, and ray returns are dropped. It does not touch the ``cfg_clk`` front end. Map contents and datapath registers are not cleared.

Work accepted before a core reset is lost, and nothing of it appears after the reset. After a core reset both producers start again: the fill at beat 0 of a map and the samples at group 0 of a screen tile, and the register contents must be written again. Rays issued before the reset are abandoned, and their returns are dropped by the 110-cycle hold-off.

A register port reset (``cfg_rst_n`` low for at least two ``cfg_clk`` cycles) clears the ``cfg_clk`` front end and holds ``cfg_ack`` low, and the core keeps running. A write that is in progress when it starts may or may not take effect. A request raised in the first cycle after the reset ends waits until any earlier handshake has cleared in the ``clk`` domain and is then performed once. A request held high through the reset is performed after it and acknowledged.

``cfg_ack`` never rises during a register port reset, counted from the end of its synchronizer. A core reset holds the ``clk`` side of the handshake as it is rather than clearing it, because a request held across the reset would otherwise be performed twice. In a core reset ``cfg_ack`` can rise only within three ``cfg_clk`` cycles after the synchronized reset asserts, for an access performed before the reset, and it is low from then until the reset ends. A write performed just before a core reset may be acknowledged after it, and its value is lost to the reset. Only ``cfg_rst_n`` clears the ``clk`` side of the handshake, so both resets must be asserted at power-up.

Filter tile ``shr_tile``
------------------------

The tile filters one lane. Every port is on its south edge, and every input lands in a register at the pin edge. Outputs come straight from registers. A beat enters the tile input register on the edge after the broadcast register and its result leaves the result register six edges later, unless stalled.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock
   * - ``rst``
     - in
     - synchronous clear of every valid bit, registered at the top, active high; it overrides ``stall``
   * - ``stall``
     - in
     - holds every tile register, registered at the top
   * - ``bc_valid``
     - in
     - a beat is present
   * - ``bc_last``
     - in
     - last beat of its group
   * - ``bc_window[1023:0]``
     - in
     - the window in map order: map texel (x, y) of the window at bits 16(8(y mod 8)+(x mod 8))+15 to 16(8(y mod 8)+(x mod 8)); the tile needs no window base
   * - ``bc_bias[15:0]``
     - in
     - signed bias of the beat's cascade
   * - ``bc_lit_threshold[11:0]``, ``bc_shadow_threshold[11:0]``, ``bc_ambiguous_threshold[15:0]``
     - in
     - thresholds L, T and A
   * - ``smp_take``
     - in
     - this tile's lane is taken by the beat
   * - ``smp_data[95:0]``
     - in
     - this tile's sample record
   * - ``res_valid``, ``res_last``
     - out
     - ``bc_valid`` and ``bc_last`` of the beat, delayed
   * - ``res_take``
     - out
     - the lane was filtered in this beat
   * - ``res_visibility[11:0]``, ``res_class[1:0]``, ``res_blocker[15:0]``
     - out
     - filter results
   * - ``res_tag[11:0]``, ``res_depth[23:0]``, ``res_cascade[1:0]``
     - out
     - sample fields carried along
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - scan chains of the tile
