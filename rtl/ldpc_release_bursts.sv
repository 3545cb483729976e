// Descriptor queue, open-burst table and the tag lookup for the ingest
//
// A descriptor is registered at the port, checked, and written to the 64-word queue in the next cycle. A lookup
// first compares the tag with the four open bursts. On a miss it reads the queue head, opens that burst when the tag
// matches and a table entry is free, and otherwise answers with TAG or OPEN. Each answer takes one codeword from its
// burst, and the entry is freed when the burst's last codeword is looked up.
`default_nettype none

module ldpc_release_bursts (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,

    input  wire        desc_valid,
    output reg         desc_ready,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0] desc_data,
    // verilator lint_on UNUSEDSIGNAL

    input  wire        lookup_valid,
    input  wire [7:0]  lookup_tag,
    output reg         lookup_done,
    output reg         lookup_hit,
    output reg  [1:0]  lookup_code,
    output reg  [13:0] lookup_info_length,
    output reg         lookup_burst_last,
    output reg  [1:0]  lookup_error,

    output reg         err_descriptor,

    input  wire        bist_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_address,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire        bist_fail
);

    localparam int BURSTS = 4;

    localparam logic [1:0] L_IDLE  = 2'd0;
    localparam logic [1:0] L_TABLE = 2'd1;
    localparam logic [1:0] L_READ  = 2'd2;
    localparam logic [1:0] L_HEAD  = 2'd3;

    function automatic [13:0] info_size(input [1:0] code);
        case (code)
            2'd0:    info_size = 14'd14400;
            2'd1:    info_size = 14'd5040;
            default: info_size = 14'd840;
        endcase
    endfunction

    // Port register and check
    reg        stage_valid;
    reg [47:0] stage;

    wire [1:0]  stage_code  = stage[9:8];
    wire [9:0]  stage_count = stage[19:10];
    wire [13:0] stage_info  = stage[33:20];
    wire [13:0] stage_last  = stage[47:34];
    wire [13:0] stage_limit = info_size(stage_code);
    wire        stage_good  = (stage_code != 2'd3) && (stage_count != 10'd0) &&
                              (stage_info != 14'd0) && (stage_info <= stage_limit) &&
                              (stage_last != 14'd0) && (stage_last <= stage_limit);
    wire        queue_write = stage_valid && stage_good;

    always @(posedge clk) begin
        if (desc_valid && desc_ready) begin
            stage <= desc_data[47:0];
        end
    end

    // Queue: writes go first, the head read takes a cycle without one
    reg  [5:0]  write_pointer;
    reg  [5:0]  read_pointer;
    reg  [6:0]  stored;
    reg  [1:0]  state;
    reg         read_wait;
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0] head;
    // verilator lint_on UNUSEDSIGNAL
    wire        queue_read = (state == L_READ) && !read_wait && !queue_write;

    sram_1p #(
        .DEPTH (64),
        .WIDTH (64)
    ) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (queue_write || queue_read),
        .write        (queue_write),
        .address      (queue_write ? write_pointer : read_pointer),
        .write_data   ({16'd0, stage}),
        .write_mask   ({64{1'b1}}),
        .read_data    (head),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

    wire [7:0]  head_tag   = head[7:0];
    wire [1:0]  head_code  = head[9:8];
    wire [9:0]  head_count = head[19:10];
    wire [13:0] head_info  = head[33:20];
    wire [13:0] head_last  = head[47:34];

    // Open-burst table
    reg        burst_valid [BURSTS];
    reg [7:0]  burst_tag [BURSTS];
    reg [1:0]  burst_code [BURSTS];
    reg [9:0]  burst_left [BURSTS];
    reg [13:0] burst_info [BURSTS];
    reg [13:0] burst_last_info [BURSTS];
    reg [7:0]  pending_tag;

    reg       match;
    reg [1:0] match_index;
    reg       free;
    reg [1:0] free_index;

    always @(*) begin
        match       = 1'b0;
        match_index = 2'd0;
        free        = 1'b0;
        free_index  = 2'd0;
        for (int b = BURSTS - 1; b >= 0; b--) begin
            if (burst_valid[b] && burst_tag[b] == pending_tag) begin
                match       = 1'b1;
                match_index = 2'(b);
            end
            if (!burst_valid[b]) begin
                free       = 1'b1;
                free_index = 2'(b);
            end
        end
    end

    wire hit_final  = burst_left[match_index] == 10'd1;
    wire head_match = head_tag == pending_tag;
    wire head_final = head_count == 10'd1;
    wire answer_hit = (state == L_TABLE) && match;
    wire open_burst = (state == L_HEAD) && head_match && free;
    wire answer     = answer_hit || (state == L_HEAD);

    // Lookup sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= L_IDLE;
            read_wait          <= 1'b0;
            pending_tag        <= 8'd0;
            lookup_done        <= 1'b0;
            lookup_hit         <= 1'b0;
            lookup_code        <= 2'd0;
            lookup_info_length <= 14'd0;
            lookup_burst_last  <= 1'b0;
            lookup_error       <= 2'd0;
            for (int b = 0; b < BURSTS; b++) begin
                burst_valid[b] <= 1'b0;
            end
        end else if (flush) begin
            state       <= L_IDLE;
            read_wait   <= 1'b0;
            lookup_done <= 1'b0;
            for (int b = 0; b < BURSTS; b++) begin
                burst_valid[b] <= 1'b0;
            end
        end else begin
            lookup_done <= answer;
            case (state)
                L_IDLE: begin
                    if (lookup_valid) begin
                        pending_tag <= lookup_tag;
                        state       <= L_TABLE;
                    end
                end
                L_TABLE: begin
                    if (match) begin
                        state <= L_IDLE;
                    end else if (stored != 7'd0) begin
                        state <= L_READ;
                    end
                end
                L_READ: begin
                    read_wait <= queue_read;
                    if (read_wait) begin
                        read_wait <= 1'b0;
                        state     <= L_HEAD;
                    end
                end
                default: begin
                    state <= L_IDLE;
                end
            endcase

            if (answer_hit) begin
                lookup_hit         <= 1'b1;
                lookup_error       <= 2'b00;
                lookup_code        <= burst_code[match_index];
                lookup_info_length <= hit_final ? burst_last_info[match_index] : burst_info[match_index];
                lookup_burst_last  <= hit_final;
                burst_left[match_index] <= burst_left[match_index] - 10'd1;
                if (hit_final) begin
                    burst_valid[match_index] <= 1'b0;
                end
            end

            if (state == L_HEAD) begin
                lookup_hit         <= open_burst;
                lookup_error       <= !head_match ? 2'b01 : !free ? 2'b10 : 2'b00;
                lookup_code        <= head_code;
                lookup_info_length <= head_final ? head_last : head_info;
                lookup_burst_last  <= head_final;
                if (open_burst && !head_final) begin
                    burst_valid[free_index]     <= 1'b1;
                    burst_tag[free_index]       <= head_tag;
                    burst_code[free_index]      <= head_code;
                    burst_left[free_index]      <= head_count - 10'd1;
                    burst_info[free_index]      <= head_info;
                    burst_last_info[free_index] <= head_last;
                end
            end
        end
    end

    // Queue pointers, port and descriptor check
    wire [6:0] stored_next = stored + {6'd0, queue_write} - {6'd0, open_burst};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid    <= 1'b0;
            desc_ready     <= 1'b0;
            write_pointer  <= 6'd0;
            read_pointer   <= 6'd0;
            stored         <= 7'd0;
            err_descriptor <= 1'b0;
        end else if (flush) begin
            stage_valid    <= 1'b0;
            desc_ready     <= 1'b0;
            write_pointer  <= 6'd0;
            read_pointer   <= 6'd0;
            stored         <= 7'd0;
            err_descriptor <= 1'b0;
        end else begin
            stage_valid    <= desc_valid && desc_ready;
            err_descriptor <= stage_valid && !stage_good;
            stored         <= stored_next;
            // A descriptor offered now is written next cycle, so ready counts it before it is seen.
            desc_ready     <= (stored_next + {6'd0, desc_ready}) < 7'd64;
            if (queue_write) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (open_burst) begin
                read_pointer <= read_pointer + 6'd1;
            end
        end
    end

endmodule

`default_nettype wire
