// -----------------------------------------------------------------------------
// kdc_frontier.sv  breadth-first queue and member log of slots
// -----------------------------------------------------------------------------

module kdc_frontier (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,

  input  logic        mask_valid,
  output logic        mask_ready,
  input  logic [4:0]  mask_word,
  input  logic [63:0] mask_bits,
  output logic        mask_done,

  input  logic        seed_active,
  input  logic [10:0] seed_slot,
  output logic        push_valid,
  output logic [10:0] push_slot,

  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [10:0] pop_slot,

  input  logic        log_req_valid,
  output logic        log_req_ready,
  input  logic [7:0]  log_req_word,
  output logic        log_rsp_valid,
  output logic [87:0] log_rsp_data,

  output logic [11:0] tail,
  output logic        empty
);

  // ---------------------------------------------------------------------------
  // Slot extraction
  // ---------------------------------------------------------------------------

  logic        extract_valid;
  logic [4:0]  extract_word;
  logic [63:0] extract_bits;
  logic [5:0]  extract_first;
  logic        extract_any;
  logic [63:0] extract_rest;

  kdc_first_set #(.WIDTH(64)) u_first (
    .bits  (extract_bits),
    .any   (extract_any),
    .index (extract_first)
  );

  assign extract_rest = extract_bits & ~(64'd1 << extract_first);
  assign mask_ready   = !extract_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      extract_valid <= 1'b0;
    end else if (mask_valid && mask_ready) begin
      extract_valid <= 1'b1;
    end else if (extract_valid && extract_rest == 64'd0) begin
      extract_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_valid && mask_ready) begin
      extract_word <= mask_word;
      extract_bits <= mask_bits;
    end else if (extract_valid) begin
      extract_bits <= extract_rest;
    end
  end

  // ---------------------------------------------------------------------------
  // Push stage
  // ---------------------------------------------------------------------------

  // A slot equal to the open seed is logged but never popped, because the
  // dispatcher issues the seed's own query itself.
  logic        push_skip;
  logic        push_last;
  logic        push_stage;
  logic [10:0] push_stage_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_stage <= 1'b0;
    end else begin
      push_stage <= extract_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_stage_slot <= {extract_word, extract_first};
    push_skip       <= seed_active && {extract_word, extract_first} == seed_slot;
    push_last       <= extract_rest == 64'd0;
  end

  assign mask_done  = push_stage && push_last;
  assign push_valid = push_stage && !push_skip;
  assign push_slot  = push_stage_slot;

  // ---------------------------------------------------------------------------
  // Tail buffer and word write
  // ---------------------------------------------------------------------------

  logic [11:0]      head;
  logic [10:0]      tail_buffer [8];
  logic             write_pending;
  logic [7:0]       write_address;
  logic [87:0]      write_data;
  logic [87:0]      tail_word;

  always_comb begin
    for (int i = 0; i < 8; i++)
      tail_word[i*11 +: 11] = tail_buffer[i];
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      tail          <= 12'd0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= push_stage && tail[2:0] == 3'd7;
      if (push_stage)
        tail <= tail + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_stage) begin
      tail_buffer[tail[2:0]] <= push_stage_slot;
      if (tail[2:0] == 3'd7) begin
        write_address <= tail[10:3];
        write_data    <= {push_stage_slot, tail_word[76:0]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------

  // One read register serves pops and the log; the word write takes the macro
  // first, and a waiting read goes in the next cycle.
  logic        read_valid;
  logic [7:0]  read_address;
  logic        read_for_log;
  logic        read_issue;
  logic        read_return;
  logic        read_return_log;
  logic [87:0] sram_rdata;

  logic        pop_word_valid;
  logic [7:0]  pop_word;
  logic [87:0] pop_word_data;
  logic        pop_read_wait;

  logic        log_wait;
  logic [7:0]  log_word;
  logic        log_rsp_pending;
  logic [7:0]  read_return_address;

  logic        pop_take;
  logic        pop_fill;
  logic        pop_available;
  logic        pop_from_tail;
  logic        pop_from_word;
  logic        pop_needs_read;
  logic        log_needs_read;

  assign read_issue     = read_valid && !write_pending;
  assign pop_take       = pop_valid && pop_ready;
  assign pop_fill       = !pop_valid || pop_take;
  assign pop_available  = head != tail;
  assign pop_from_tail  = head[11:3] == tail[11:3];
  assign pop_from_word  = pop_word_valid && {1'b0, pop_word} == head[11:3];
  assign pop_needs_read = pop_available && !pop_from_tail && !pop_from_word && !pop_read_wait;
  assign log_needs_read = log_wait && !(pop_needs_read);

  assign log_req_ready  = !log_wait && !log_rsp_pending;

  logic read_load_pop;
  logic read_load_log;
  logic log_from_tail;

  assign read_load_pop = (!read_valid || read_issue) && pop_needs_read;
  assign read_load_log = (!read_valid || read_issue) && log_needs_read && !read_load_pop;
  assign log_from_tail = {1'b0, log_req_word} == tail[11:3];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_valid      <= 1'b0;
      read_return     <= 1'b0;
      pop_word_valid  <= 1'b0;
      pop_read_wait   <= 1'b0;
      log_wait        <= 1'b0;
      log_rsp_valid   <= 1'b0;
      log_rsp_pending <= 1'b0;
    end else begin
      read_return   <= read_issue;
      log_rsp_valid <= 1'b0;

      if (read_load_pop || read_load_log)
        read_valid <= 1'b1;
      else if (read_issue)
        read_valid <= 1'b0;

      if (read_load_pop)
        pop_read_wait <= 1'b1;

      if (read_load_log) begin
        log_wait        <= 1'b0;
        log_rsp_pending <= 1'b1;
      end

      if (log_req_valid && log_req_ready) begin
        if (log_from_tail)
          log_rsp_valid <= 1'b1;
        else
          log_wait <= 1'b1;
      end

      if (read_return && read_return_log) begin
        log_rsp_valid   <= 1'b1;
        log_rsp_pending <= 1'b0;
      end

      if (read_return && !read_return_log) begin
        pop_word_valid <= 1'b1;
        pop_read_wait  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load_pop) begin
      read_address <= head[10:3];
      read_for_log <= 1'b0;
    end else if (read_load_log) begin
      read_address <= log_word;
      read_for_log <= 1'b1;
    end

    if (log_req_valid && log_req_ready) begin
      log_word <= log_req_word;
      if (log_from_tail)
        log_rsp_data <= tail_word;
    end

    if (read_return && read_return_log)
      log_rsp_data <= sram_rdata;

    if (read_return && !read_return_log) begin
      pop_word      <= read_return_address;
      pop_word_data <= sram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_return_log     <= read_for_log;
      read_return_address <= read_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Pop side
  // ---------------------------------------------------------------------------

  logic [10:0] pop_candidate;

  always_comb begin
    pop_candidate = tail_buffer[head[2:0]];
    if (!pop_from_tail)
      pop_candidate = pop_word_data[head[2:0]*11 +: 11];
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      head      <= 12'd0;
      pop_valid <= 1'b0;
    end else begin
      if (pop_take)
        pop_valid <= 1'b0;
      if (pop_fill && pop_available && (pop_from_tail || pop_from_word)) begin
        pop_valid <= 1'b1;
        pop_slot  <= pop_candidate;
        head      <= head + 12'd1;
      end else if (push_stage && push_skip) begin
        head <= head + 12'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frontier macro
  // ---------------------------------------------------------------------------

  logic [127:0] sram_rdata_raw;

  kdc_sram_point u_queue (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_pending || read_issue),
    .we      (write_pending),
    .addr    (write_pending ? write_address : read_address),
    .wdata   ({40'd0, write_data}),
    .rdata   (sram_rdata_raw)
  );

  assign sram_rdata = sram_rdata_raw[87:0];

  assign empty = head == tail && !pop_valid && !push_stage && !extract_valid;

endmodule
