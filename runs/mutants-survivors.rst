Mutant survivors of layout r013
===============================

The sign-off command's mutant check on layout r013 (the CI build of commit 1c1043d) left four control mutants of the
slice and two of the top without a catching run: slice 92, 101, 102 and 107, and top 94 and 104. The survivors of
the draw over all modules (slice 9 and 10, which act only in test mode, and top 14, which can differ only before the
first clock edge after reset) are not treated here. Each of the
six was read against the RTL and the Tobago-LDPC specification. None of them can be caught by a run that keeps to
the specification: five change no output under the port rules of the specification, and slice 92 shows only with a
defective memory macro.

The mutant check was run again at both levels on commit 3210f53, side by side with
``signoff run signoff/cn_slice.toml --only lock,design,bench,mutants`` and the same for signoff/ldpc_dec.toml (284 s
for the slice, 553 s for the top). The draw and every verdict are those of r013:

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - r013
     - commit 3210f53
   * - slice
     - all (bar 85%)
     - 28 of 30, 93.3%; 90.0% by the design's bench alone
     - the same
   * - slice
     - control (bar 70%)
     - 16 of 20, 80%; 70.0% by the design's bench alone
     - the same
   * - top
     - all (bar 85%)
     - 29 of 30, 96.7%
     - the same
   * - top
     - control (bar 70%)
     - 18 of 20, 90%, 2 others proved equivalent
     - the same

The survivors, by file and line content as well as by number, because an edit elsewhere in the file moves the line
numbers and may renumber the draw:

.. list-table::
   :header-rows: 1

   * - mutant
     - file and line
     - mutation
     - verdict
   * - slice 92
     - rtl/cn_slice_bist.sv, ``assign mem_read = (state == MARCH) && element != 3'd0 && !second_op;``
     - ``element != 3'd0`` stuck at 0: the March never reads
     - not equivalent; only a defective macro tells it apart
   * - slice 101
     - rtl/cn_slice_sign.sv, ``.write (write && (write_address[HIGH] == 1'(bank))),`` in g_bank[1]
     - ``write`` stuck at 1: sign macro 1 is written in every cycle that its address is selected
     - equivalent under the squash and memory-test rules of the specification
   * - slice 102
     - rtl/cn_slice_lane.sv, ``wire [SLOT_BITS-1:0] base_index = read_first ? '0 : run_index;`` (lane 6)
     - ``read_first`` stuck at 0: a layer's minima start from the old index instead of 0
     - equivalent for every input sequence
   * - slice 107
     - rtl/cn_slice.sv, ``.read (ctl_valid_q && !first_iteration_q && !bist_busy),`` of u_sign
     - the sign memory's read stuck at 1: a read in every cycle
     - equivalent with the kit's macro model
   * - top 94
     - rtl/ldpc_release_output.sv, ``if (i % 6 == int'(word_stage2)) begin`` in the CODE_LONG item of the window
       register
     - the CODE_LONG case match stuck at 1 for window_bits[130]
     - equivalent
   * - top 104
     - rtl/cn_slice.sv, ``if (layer_done) begin`` of the frozen-layer registers, in u_slice2
     - the condition inverted for final_mask
     - equivalent at the top

Slice 92. With fault-free macros every March read returns what the March wrote, so the wrappers' comparators never
see a mismatch and bist_fail stays 0 with or without the reads. The read data that the March leaves in the macros'
output registers is never used afterwards: a memory test is followed by the first iteration of a new codeword, where
the edge signs are gated off and the record prefetch has been flushed. No port sequence can disturb a cell during the
test, because bist_busy holds the datapath and the macros take only their BIST pins while the March runs. The
survivor is answered only by a macro with a planted fault, which the sign-off bench cannot have (it may not reach
into the design, and it runs the kit's models). The slice's unit test has such runs (tests/unit/cn_slice, make
faults), which plant a stuck bit in each memory. With the March's reads removed from a copy of the RTL, the planted
fault in sign macro 0 is not reported and that run fails, while all five pass on the RTL as it is.

Slice 101. In the read stage of a slot the mutant writes the previous slot's signs to the new slot's edge, and the
slot's own sign write follows one cycle later at the same address. In every other cycle the Q register holds the
signs of the slot whose edge is addressed, which that address already holds. Two cases leave a different word
behind: a slot dropped by a squash, and the Q buffer patterns of a memory test passing through the Q register. By
the section Layer overlap, squash and layer size, both are followed by the first iteration of a new codeword, which
reads no signs and writes every edge's sign before the second iteration reads it. At the top the squashed slots
belong to an iteration's first layer, whose edges lie in sign macro 0 anyway.

Slice 102. The old index is taken only when the magnitude of the layer's first Q is not below min1's start value of
31, so it is 31. The two indices then stay different only while no later magnitude is below 31, and in that case
min1 and min2 are both 31. The index only chooses between min1 and min2, in the write stage and in the next
iteration's rebuild, so the result is the same. The stored records differ only in that index field, under the same
condition.

Slice 107. Both versions read a slot's edge at the end of its control stage, and the wrapper's read register, which
samples the macro output at every edge, takes that result at the next edge. The mutant's next read, at that same
edge, changes the macro output only after it. The lanes use an edge sign only in read cycles after the first
iteration. The kit's model changes no cell on a read, and during the March the macro takes only its BIST pins. The
mutant does break the rule of the section Memories that A_BIST_EN changes only with the macro idle, which a check
inside the design could see but the ports cannot.

Top 94. In the synthesized case for window bit 130 the medium item is tested first, so the mutant changes bit 130
only in the short code, whose own item leaves bits 56 and above alone. There the long item would load the bit when
word_stage2 is 4 (130 mod 6), but the short code has one word per column, so every buffer read carries word 0. The
window register is the same in every cycle.

Top 104. The top drives ctl_lane_mask bits 0 to 55 at 1 from reset and in every update (only lanes 56 to 59 are
masked, for the short code), so u_slice2's mask register holds all ones from its first read slot on. final_mask is
read only through write_enable, whose first write follows the first layer_done. The argument does not hold for
u_slice3, where the short code masks lanes 11 to 14.

The design's bench alone stays at 14 of 20 slice control mutants (70%, the bar), because slice 93 and 103 are out of
its reach as well. They update the running minimum and the running parity outside read cycles. The top issues read
slots only on even cycles and holds the rotated posterior word on the bus between two slots, so the extra updates
repeat the slot's own value (93) or toggle the parity an odd number of times (103); the slice bench catches both
with slots three cycles apart and changing data between them. Only a draw that lands on other slice logic can raise
this figure.

Supporting runs. The r013 mutated netlist was run in the slice bench with four more seeds (11 to 14) of each of its
three runs for mutants 92, 101, 102 and 107, and with no mutant: all 60 runs passed. The layer size of the
specification was probed with copies of the slice bench whose layers have a fixed size. With 4 edges the slice writes
wrong posteriors, and with 1 edge the Q buffer's assertion fires; with 5, 6, 7, 8, 10, 12, 14 and 15 edges the layers
and squash runs passed (seeds 1 and 2). These probes are not part of the bench.

Not done: no formal proof of the arguments above (the sign-off command's own proof did not show any of the six
equivalent). The unit test's planted faults count for neither bar of the sign-off command.

Top 112, from layout r024
-------------------------

The top's control draw on layout r024 (sign-off runs of commit f4614e1) caught 18 of 20, with survivors 104 (above)
and 112, which was new in that draw:

.. list-table::
   :header-rows: 1

   * - mutant
     - file and line
     - mutation
     - verdict
   * - top 112
     - rtl/cn_slice_bist.sv, ``CLEAR: begin`` of the engine's state register, in u_slice2
     - the CLEAR item's match inverted, in the logic of ``address``
     - not equivalent at the engine's outputs; the macros see only a changed BIST address while they are idle

Read from the RTL: the engine's case becomes a parallel multiplexer per register, so the inverted item selects
address 0 in every state but CLEAR, alongside the item of that state. In MARCH the zero adds nothing to the MARCH item's
address, so the March runs as before. In IDLE the address is forced to 0 where it held its last value, so the
following CLEAR, which now holds the address, leaves it at 0 as the original does, and the March starts at 0. The
address differs only from the second cycle of MARCH_DRAIN to the next start (0 against 511). In those cycles the
engine makes no March access, so each wrapper's BIST enable register (bist_men_q, and the read and write enables of
the two-port wrapper) is low: the macro's A_BIST_ADDR changes while the macro is idle, and nothing is read or written.
No port of the slice, and no port of the top, can tell the two apart with the kit's macro models. This is the case
of a RAM's pins changing while idle, which the sign-off command sets aside when its analysis finishes; on the top it
did not finish and the mutant stayed a survivor.

Supporting run: the mutated r024 bench (mutants/bench0 of the top's functional run) was run again with
``+test=registers +seed=9 +signoff_mutant=112``, the run that starts BIST from AHB and from the TAP. It printed BENCH
PASS, and its log equals that of the run without the mutant but for the simulator's own time lines (BIST from the
AHB start in about 44,397 ns in both). The mutated netlist's multiplexer was not read, and no proof of this argument
was run.
