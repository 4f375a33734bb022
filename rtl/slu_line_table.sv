// Line-buffer entry state, fault decode and squash.
module slu_line_table
  import slu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        reset_first,
  input  logic                        kill,

  // L1D RESPONSE
  input  logic                        l1d_rsp_valid,
  input  logic [LB_ID_BITS-1:0]       l1d_rsp_id,
  input  logic [1:0]                  l1d_rsp_status,

  // ALLOCATION
  input  logic [7:0]                  line_credits,
  input  logic                        alloc,
  input  logic [OP_ID_BITS-1:0]       alloc_op,
  input  logic                        alloc_trap,
  output logic                        alloc_ready,
  output logic [LB_ID_BITS-1:0]       alloc_id,

  // OPERATIONS
  input  logic [LB_ID_BITS-1:0]       op_first_id [OP_ENTRIES],
  input  logic                        op_write,
  input  logic [OP_ID_BITS-1:0]       op_write_index,

  // READER
  input  logic [LB_ID_BITS-1:0]       query_id,
  input  logic [LB_ID_BITS-1:0]       query_next_id,
  input  logic [LB_ID_BITS-1:0]       query_push_id,
  input  logic                        query_take_next,
  input  logic                        query_take_push,
  output logic                        query_arrived,
  input  logic                        release_valid,
  input  logic [LB_ID_BITS-1:0]       release_id,

  // LINE BUFFER WRITE
  output logic                        buffer_write,
  output logic [LB_ID_BITS-1:0]       buffer_write_id,

  // FAULTS AND SQUASH
  output logic [OP_ENTRIES-1:0]       fault_valid,
  output logic [3:0]                  fault_line [OP_ENTRIES],
  output logic [OP_ENTRIES-1:0]       fault_page,
  output logic [OP_ENTRIES-1:0]       fault_exception,
  output logic                        squash_valid,
  output logic [OP_ID_BITS-1:0]       squash_op,
  output logic                        squash_exception,
  output logic                        busy
);

  // ENTRY STATE
  logic [LB_ENTRIES-1:0]              pending;
  logic [LB_ENTRIES-1:0]              arrived;
  logic [LB_ENTRIES-1:0]              squashed;
  logic [LB_ENTRIES-1:0]              trap;      // a fault here raises an exception
  logic [OP_ID_BITS-1:0]              owner [LB_ENTRIES];
  logic [LB_ID_BITS-1:0]              alloc_ptr;
  logic [7:0]                         in_flight;

  // RESPONSE REGISTER
  logic                               response_valid;
  logic [LB_ID_BITS-1:0]              response_id;
  logic [1:0]                         response_status;
  logic [OP_ID_BITS-1:0]              response_op;
  logic                               response_trap;

  always_ff @(posedge clk) begin
    if (reset)
      response_valid <= 1'b0;
    else
      response_valid <= l1d_rsp_valid && !reset_first;
  end

  // The entry's operation and trap bit are looked up on capture, which takes them out of
  // the squash cycle. They cannot change while the entry is pending.
  always_ff @(posedge clk) begin
    if (l1d_rsp_valid) begin
      response_id <= l1d_rsp_id;
      response_status <= l1d_rsp_status;
      response_op <= owner[l1d_rsp_id];
      response_trap <= trap[l1d_rsp_id];
    end
  end

  assign buffer_write = response_valid;
  assign buffer_write_id = response_id;

  // FAULT DECODE
  logic                               faulting;
  logic                               hit;
  logic [OP_ID_BITS-1:0]              hit_op;
  logic                               hit_trap;
  logic [3:0]                         hit_line;
  logic                               alloc_squash;
  logic [LB_ENTRIES-1:0]              at_or_above;
  logic [LB_ENTRIES-1:0]              below_alloc;
  logic [LB_ENTRIES-1:0]              younger;
  logic [LB_ENTRIES-1:0]              squash_hit;

  assign faulting = response_status == STATUS_ACCESS_FAULT || response_status == STATUS_PAGE_FAULT;
  assign hit_op = response_op;
  assign hit_trap = response_trap;
  assign hit = response_valid && faulting && !squashed[response_id] && !kill;
  assign hit_line = 4'(response_id - op_first_id[hit_op]);

  // Every entry at or above a squashed one is squashed too, so an unsquashed faulting
  // line is always the lowest faulting line of its operation seen so far.
  always_comb begin
    for (int i = 0; i < LB_ENTRIES; i++) begin
      at_or_above[i] = LB_ID_BITS'(i) >= response_id;
      below_alloc[i] = LB_ID_BITS'(i) < alloc_ptr;
    end
    if (response_id < alloc_ptr)
      younger = at_or_above & below_alloc;
    else
      younger = at_or_above | below_alloc;
    for (int i = 0; i < LB_ENTRIES; i++)
      squash_hit[i] = hit && younger[i] && (hit_trap || owner[i] == hit_op);
  end

  // An entry allocated in the squash cycle is younger than the faulting one.
  assign alloc_squash = hit && (hit_trap || alloc_op == hit_op);

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < LB_ENTRIES; i++) begin
      if (reset) begin
        pending[i] <= 1'b0;
        squashed[i] <= 1'b0;
      end else if (kill) begin
        if (response_valid && response_id == LB_ID_BITS'(i))
          pending[i] <= 1'b0;
        squashed[i] <= 1'b1;
      end else if (alloc && alloc_ptr == LB_ID_BITS'(i)) begin
        pending[i] <= 1'b1;
        squashed[i] <= alloc_squash;
      end else if (response_valid && response_id == LB_ID_BITS'(i)) begin
        pending[i] <= 1'b0;
      end else if (squash_hit[i] && !(release_valid && release_id == LB_ID_BITS'(i))) begin
        squashed[i] <= 1'b1;
      end
    end
  end

  // ARRIVAL
  logic [LB_ENTRIES-1:0]              arrived_ahead;
  logic [LB_ENTRIES-1:0]              arrived_next;
  logic                               allocating;
  logic                               responding;

  always_comb begin
    for (int i = 0; i < LB_ENTRIES; i++) begin
      allocating = alloc && alloc_ptr == LB_ID_BITS'(i);
      responding = response_valid && response_id == LB_ID_BITS'(i);
      arrived_ahead[i] = arrived[i];
      if (reset || kill)
        arrived_ahead[i] = 1'b0;
      else if (responding && !allocating)
        arrived_ahead[i] = !squashed[i] && !faulting;
      else if (squash_hit[i] && !allocating)
        arrived_ahead[i] = 1'b0;
      arrived_next[i] = arrived_ahead[i];
      if (release_valid && release_id == LB_ID_BITS'(i) && !allocating && !responding)
        arrived_next[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    arrived <= arrived_next;
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      owner[alloc_ptr] <= alloc_op;
      trap[alloc_ptr] <= alloc_trap;
    end
  end

  // ALLOCATION
  assign alloc_id = alloc_ptr;
  assign alloc_ready = !pending[alloc_ptr] && !arrived[alloc_ptr] && in_flight < line_credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_ptr <= '0;
      in_flight <= '0;
    end else begin
      if (alloc)
        alloc_ptr <= alloc_ptr + LB_ID_BITS'(1);
      in_flight <= in_flight + 8'(alloc) - 8'(response_valid);
    end
  end

  // QUERY
  // The state of the reader's next head line is looked up a cycle ahead, so the reader's step starts from a
  // register. The release and the line that the head takes come last.
  logic                               release_hold;
  logic                               release_next;
  logic                               release_push;

  assign release_hold = release_valid && release_id == query_id && !(alloc && alloc_ptr == query_id)
                     && !(response_valid && response_id == query_id);
  assign release_next = release_valid && release_id == query_next_id && !(alloc && alloc_ptr == query_next_id)
                     && !(response_valid && response_id == query_next_id);
  assign release_push = release_valid && release_id == query_push_id && !(alloc && alloc_ptr == query_push_id)
                     && !(response_valid && response_id == query_push_id);

  always_ff @(posedge clk) begin
    if (query_take_next)
      query_arrived <= arrived_ahead[query_next_id] && !release_next;
    else if (query_take_push)
      query_arrived <= arrived_ahead[query_push_id] && !release_push;
    else
      query_arrived <= arrived_ahead[query_id] && !release_hold;
  end

  // LOWEST FAULT OF EACH OPERATION
  always_ff @(posedge clk) begin
    if (reset || kill) begin
      fault_valid <= '0;
    end else begin
      if (op_write)
        fault_valid[op_write_index] <= 1'b0;
      if (hit)
        fault_valid[hit_op] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      fault_line[hit_op] <= hit_line;
      fault_page[hit_op] <= response_status == STATUS_PAGE_FAULT;
      fault_exception[hit_op] <= hit_trap;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || kill) begin
      squash_valid <= 1'b0;
    end else begin
      squash_valid <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      squash_op <= hit_op;
      squash_exception <= hit_trap;
    end
  end

  assign busy = response_valid || in_flight != 8'd0;

endmodule
