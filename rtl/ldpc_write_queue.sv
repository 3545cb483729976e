// Posterior writes still to come, in read order, with a lookup of the words they will write
// An entry is pushed when its read is issued and leaves when its new posterior comes back from the slices. The probe
// compares a word about to be read with every entry, so the scheduler can hold a read that would overtake a write.
`default_nettype none

module ldpc_write_queue #(
    parameter int DEPTH = 36,
    parameter int ENTRY_BITS = 18,
    parameter int KEY_BITS = 10
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  push,
    input  wire [ENTRY_BITS-1:0] push_entry,
    input  wire                  pop,
    output wire [ENTRY_BITS-1:0] head,
    input  wire                  flush,

    input  wire [KEY_BITS-1:0]   probe_key,
    output wire                  probe_hit,

    output wire                  empty,
    output wire                  full
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    reg [ENTRY_BITS-1:0]   entries [DEPTH];
    wire [DEPTH-1:0]       match;
    reg [DEPTH-1:0]        occupied;
    reg [POINTER_BITS-1:0] head_pointer;
    reg [POINTER_BITS-1:0] tail_pointer;

    wire [POINTER_BITS-1:0] head_next = (head_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : head_pointer + 1'b1;
    wire [POINTER_BITS-1:0] tail_next = (tail_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : tail_pointer + 1'b1;

    // Head entry and the occupancy at both pointers, by a select that stays inside the entries
    reg [ENTRY_BITS-1:0] head_entry;
    reg                  head_occupied;
    reg                  tail_occupied;

    always @(*) begin
        head_entry    = '0;
        head_occupied = 1'b0;
        tail_occupied = 1'b0;
        for (int slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (head_pointer == POINTER_BITS'(slot)) begin
                head_entry    = entries[slot];
                head_occupied = occupied[slot];
            end
            if (tail_pointer == POINTER_BITS'(slot)) begin
                tail_occupied = occupied[slot];
            end
        end
    end

    assign head  = head_entry;
    assign empty = !head_occupied;
    assign full  = tail_occupied;

    // Pointers and occupancy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied     <= '0;
            head_pointer <= '0;
            tail_pointer <= '0;
        end else if (flush) begin
            occupied     <= '0;
            head_pointer <= '0;
            tail_pointer <= '0;
        end else begin
            for (int slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (pop && head_pointer == POINTER_BITS'(slot)) begin
                    occupied[slot] <= 1'b0;
                end
                if (push && tail_pointer == POINTER_BITS'(slot)) begin
                    occupied[slot] <= 1'b1;
                end
            end
            if (pop) begin
                head_pointer <= head_next;
            end
            if (push) begin
                tail_pointer <= tail_next;
            end
        end
    end

    // Entries, each with its word lookup
    genvar index;

    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            always @(posedge clk) begin
                if (push && tail_pointer == POINTER_BITS'(index)) begin
                    entries[index] <= push_entry;
                end
            end

            assign match[index] = occupied[index] && (entries[index][KEY_BITS-1:0] == probe_key);
        end
    endgenerate

    assign probe_hit = |match;

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge clk) disable iff (!rst_n) !(push && full && !pop && !flush))
        else $error("ldpc_write_queue: push into a full queue");

    assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty && !flush))
        else $error("ldpc_write_queue: pop from an empty queue");
    // verilator lint_on SYNCASYNCNET
`endif

endmodule

`default_nettype wire
