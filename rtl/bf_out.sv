// Output FIFO and AXI4-Stream master
module bf_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s1_valid,
  input  logic [15:0] s1_data,
  input  logic        s1_last,
  input  logic        s2_valid,
  input  logic [15:0] s2_data,
  input  logic        s2_last,
  input  logic        s1_hold,
  output logic [5:0]  fifo_free,
  output logic        fifo_ovf_set,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  // The output register is the head of the FIFO, so at most 31 of the 32
  // array entries are ever in use. The spare one keeps the pointers plain.
  localparam int DEPTH = 32;

  logic [16:0] entries [DEPTH];
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic [5:0]  stored;
  logic        dropping;

  // Write stage-two points whenever they come, because the sequencer keeps
  // an entry for each one in flight. A stage-one sample takes what is left,
  // and is dropped while stage two still owes beats of an image line, so
  // that an abort never mixes two lines.
  logic       s2_write;
  logic [5:0] free_after_s2;
  logic       s1_write;
  logic       s1_drop;

  assign s2_write = s2_valid && (fifo_free != 6'd0);
  assign free_after_s2 = fifo_free - 6'(s2_write);
  assign s1_write = s1_valid && !s1_hold && (s1_last ? (free_after_s2 != 6'd0) : (!dropping && (free_after_s2 >= 6'd2)));
  assign s1_drop = s1_valid && !s1_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      fifo_ovf_set <= 1'b0;
    end else begin
      fifo_ovf_set <= s1_drop;
      if (s1_valid && s1_last) begin
        dropping <= 1'b0;
      end else if (s1_drop) begin
        dropping <= 1'b1;
      end
    end
  end

  // fill up to two entries per cycle
  logic [4:0]  write_ptr_next;
  logic [4:0]  write_ptr_after;
  logic [16:0] first_beat;
  logic [16:0] second_beat;
  logic        first_write;
  logic        second_write;

  assign write_ptr_next = write_ptr + 5'd1;
  assign write_ptr_after = write_ptr + 5'd2;
  assign first_write = s2_write || s1_write;
  assign second_write = s2_write && s1_write;
  assign first_beat = s2_write ? {s2_last, s2_data} : {s1_last, s1_data};
  assign second_beat = {s1_last, s1_data};

  // Give each entry its own gate, so that it needs no enable mux.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        write_here;
    logic        gclk;
    logic [16:0] beat;

    assign write_here = (first_write && (write_ptr == 5'(i))) || (second_write && (write_ptr_next == 5'(i)));

    // Entries have no reset, so their gates stay shut during one.
    bf_clock_gate u_gate (
      .clk    (clk),
      .rst_n  (1'b1),
      .enable (write_here),
      .test_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      beat <= (write_ptr == 5'(i)) ? first_beat : second_beat;
    end

    assign entries[i] = beat;
  end

  // move the oldest beat into the output register
  logic pop;
  logic load;

  assign pop = m_axis_tvalid && m_axis_tready;
  assign load = (stored != 6'd0) && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      fifo_free <= 6'(DEPTH);
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (second_write) begin
        write_ptr <= write_ptr_after;
      end else if (first_write) begin
        write_ptr <= write_ptr_next;
      end

      if (load) begin
        read_ptr <= read_ptr + 5'd1;
        {m_axis_tlast, m_axis_tdata} <= entries[read_ptr];
        m_axis_tvalid <= 1'b1;
      end else if (pop) begin
        m_axis_tvalid <= 1'b0;
      end

      stored <= stored + 6'(first_write) + 6'(second_write) - 6'(load);
      fifo_free <= fifo_free - 6'(first_write) - 6'(second_write) + 6'(pop);
    end
  end

endmodule
