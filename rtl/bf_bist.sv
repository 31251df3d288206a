// March C- memory test
module bf_bist #(
  parameter int MACROS = 1,
  parameter int WIDTH = 64,
  parameter bit CAPTURE = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  output logic                    done,
  output logic [MACROS-1:0]       fail,
  output logic                    busy,
  output logic                    bist_en,
  output logic                    bist_men,
  output logic                    bist_wen,
  output logic                    bist_ren,
  output logic [7:0]              bist_addr,
  output logic [WIDTH-1:0]        bist_din,
  output logic [WIDTH-1:0]        bist_bm,
  input  logic [MACROS*WIDTH-1:0] dout
);

  logic       opening;
  logic       issuing;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       read_pending;
  logic       read_expect;
  logic       check_valid;
  logic       check_expect;

  // decode the current operation
  logic single_op;
  logic descending;
  logic is_read;
  logic is_write;
  logic write_value;
  logic read_value;
  logic last_address;
  logic element_done;

  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign is_read = issuing && (element != 3'd0) && (single_op || !phase);
  assign is_write = issuing && (element != 3'd5) && (single_op || phase);
  assign write_value = element[0];
  assign read_value = !element[0] && (element != 3'd0);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_done = last_address && (single_op || phase);

  // step through the six march elements
  // Hold the functional ports off (busy) from the cycle before A_BIST_EN rises to the cycle
  // after it falls, and leave the first cycle after the rise without a test access. The SRAM
  // takes no access on the clock edges next to a change of A_BIST_EN.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      opening <= 1'b0;
      bist_en <= 1'b0;
      issuing <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      opening <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else if (opening) begin
      if (bist_en) begin
        opening <= 1'b0;
        issuing <= 1'b1;
      end else begin
        bist_en <= 1'b1;
      end
    end else if (issuing) begin
      if (!single_op) begin
        phase <= !phase;
      end
      if (element_done) begin
        element <= element + 3'd1;
      end
      if (element_done && element == 3'd5) begin
        issuing <= 1'b0;
      end

      // The address wraps between elements, except where the direction turns.
      if ((single_op || phase) && !(element_done && (element == 3'd2 || element == 3'd4))) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end else if (bist_en && !read_pending && !check_valid) begin
      bist_en <= 1'b0;
    end else if (busy && !bist_en) begin
      busy <= 1'b0;
    end
  end

  assign bist_men = is_read || is_write;
  assign bist_wen = is_write;
  assign bist_ren = is_read;
  assign bist_addr = address;
  assign bist_din = {WIDTH{write_value}};
  assign bist_bm = {WIDTH{1'b1}};

  // follow each read to its compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_expect <= 1'b0;
      check_valid <= 1'b0;
      check_expect <= 1'b0;
    end else begin
      read_pending <= is_read;
      read_expect <= read_value;
      check_valid <= read_pending;
      check_expect <= read_expect;
    end
  end

  // Register DOUT unless the caller already captures it at the edge after the read.
  logic [MACROS*WIDTH-1:0] word;

  if (CAPTURE) begin : g_capture
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (read_pending) begin
        word <= dout;
      end
    end
  end else begin : g_direct
    assign word = dout;
  end

  // compare and record failures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !busy) begin
      fail <= '0;
    end else if (check_valid) begin
      for (int m = 0; m < MACROS; m++) begin
        if (word[m*WIDTH +: WIDTH] != {WIDTH{check_expect}}) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start && !busy) begin
      done <= 1'b0;
    end else if (busy && !bist_en && !opening) begin
      done <= 1'b1;
    end
  end

endmodule
