module map_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         swap,
  input  logic         front,
  input  logic         fetch_next,
  input  logic [255:0] pair_words,

  output logic         read_valid_q,
  output logic [1:0]   read_bank_q,
  output logic [9:0]   read_address_q,
  output logic         read_buffer_q,
  output logic         under_readout,
  output logic         buffer_q,

  output logic         m_map_tvalid,
  input  logic         m_map_tready,
  output logic [63:0]  m_map_tdata,
  output logic         m_map_tuser,
  output logic         m_map_tlast
);

  localparam int DEPTH = 8;
  localparam logic [3:0] CREDITS = 4'd9;
  localparam logic [6:0] LAST_ROW = 7'd99;
  localparam logic [5:0] LAST_WORD = 6'd39;

  logic        active_q;
  logic        pending_q;
  logic        pending_buffer_q;
  logic [6:0]  row_q;
  logic [5:0]  word_q;
  logic [3:0]  credits_q;
  logic        issued_all_q;
  logic        issue;
  logic        issue_last;
  logic        free_next;
  logic        begin_pending;
  logic        begin_swap;
  logic        queue_swap;
  logic        read_user_q;
  logic        read_last_q;
  logic        read_final_q;
  logic        sram_valid_q;
  logic [1:0]  sram_bank_q;
  logic        sram_user_q;
  logic        sram_last_q;
  logic        sram_final_q;
  logic        select_valid_q;
  logic [1:0]  select_bank_q;
  logic        select_user_q;
  logic        select_last_q;
  logic        select_final_q;
  logic [66:0] entry_in;
  logic [66:0] entry_q [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [3:0]  count_q;
  logic        fifo_ready;
  logic        take;
  logic        handed_q;
  logic        out_final_q;
  logic        handed_final_q;
  logic        pipe_clk;

  // a read goes out only in a cycle in which the fetch leaves the banks free
  assign issue = active_q & ~issued_all_q & (credits_q != 4'd0) & ~fetch_next;
  assign issue_last = issue & (row_q == LAST_ROW) & (word_q == LAST_WORD);

  // one readout at a time, busy until its last word has left on m_map
  assign free_next = ~active_q | handed_final_q;

  // the readout's buffer is under readout until the edge that transfers its last word
  assign under_readout = active_q & ~handed_final_q;
  assign begin_pending = free_next & pending_q;
  assign begin_swap = free_next & ~pending_q & swap;
  assign queue_swap = swap & ~begin_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      issued_all_q <= 1'b0;
      buffer_q <= 1'b0;
      pending_q <= 1'b0;
      pending_buffer_q <= 1'b0;
      row_q <= '0;
      word_q <= '0;
    end else begin
      active_q <= begin_pending | begin_swap | (active_q & ~handed_final_q);
      issued_all_q <= (issued_all_q | issue_last) & ~(begin_pending | begin_swap);
      pending_q <= queue_swap | (pending_q & ~begin_pending);
      if (queue_swap) begin
        pending_buffer_q <= ~front;
      end
      if (begin_pending) begin
        buffer_q <= pending_buffer_q;
      end else if (begin_swap) begin
        buffer_q <= ~front;
      end
      if (begin_pending | begin_swap) begin
        row_q <= '0;
        word_q <= '0;
      end else if (issue) begin
        if (word_q == LAST_WORD) begin
          row_q <= row_q + 7'd1;
          word_q <= '0;
        end else begin
          word_q <= word_q + 6'd1;
        end
      end
    end
  end

  // read issue, then sram read and capture in the pair, then the bank select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      sram_valid_q <= 1'b0;
      select_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue;
      sram_valid_q <= read_valid_q;
      select_valid_q <= sram_valid_q;
    end
  end

  // the read pipeline and the output data run only during a readout
  clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (active_q),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    read_bank_q <= {row_q[0], word_q[0]};
    read_address_q <= 10'(row_q[6:1]) * 10'd20 + 10'(word_q[5:1]);
    read_buffer_q <= buffer_q;
    read_user_q <= (row_q == 7'd0) & (word_q == 6'd0);
    read_last_q <= word_q == LAST_WORD;
    read_final_q <= (row_q == LAST_ROW) & (word_q == LAST_WORD);
    sram_bank_q <= read_bank_q;
    sram_user_q <= read_user_q;
    sram_last_q <= read_last_q;
    sram_final_q <= read_final_q;
    select_bank_q <= sram_bank_q;
    select_user_q <= sram_user_q;
    select_last_q <= sram_last_q;
    select_final_q <= sram_final_q;
  end

  assign entry_in = {select_final_q, select_last_q, select_user_q, pair_words[64*select_bank_q +: 64]};

  // fifo entries, each on its own gated clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic load;

    assign load = select_valid_q & (write_pointer_q == 3'(entry));

    clock_gate u_cg_fifo (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [66:0] stored_q;

    always_ff @(posedge entry_clk[entry]) begin
      stored_q <= entry_in;
    end

    assign entry_q[entry] = stored_q;
  end

  // output register beside the pins
  // m_map_tready drives only this register, the fifo pointers and one flop, to keep its path short
  assign fifo_ready = count_q != 4'd0;
  assign take = fifo_ready & (~m_map_tvalid | m_map_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      m_map_tvalid <= 1'b0;
      handed_q <= 1'b0;
      handed_final_q <= 1'b0;
      credits_q <= CREDITS;
    end else begin
      write_pointer_q <= write_pointer_q + 3'(select_valid_q);
      read_pointer_q <= read_pointer_q + 3'(take);
      count_q <= count_q + 4'(select_valid_q) - 4'(take);
      m_map_tvalid <= fifo_ready | (m_map_tvalid & ~m_map_tready);
      handed_q <= m_map_tvalid & m_map_tready;
      handed_final_q <= m_map_tvalid & m_map_tready & out_final_q;
      credits_q <= credits_q - 4'(issue) + 4'(handed_q);
    end
  end

  // the sideband flops are reset so that no control output is unknown before the first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_map_tuser <= 1'b0;
      m_map_tlast <= 1'b0;
      out_final_q <= 1'b0;
    end else if (take) begin
      m_map_tuser <= entry_q[read_pointer_q][64];
      m_map_tlast <= entry_q[read_pointer_q][65];
      out_final_q <= entry_q[read_pointer_q][66];
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (take) begin
      m_map_tdata <= entry_q[read_pointer_q][63:0];
    end
  end

endmodule
