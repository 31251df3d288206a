// Sample bus capture
module bf_adc_capture (
  input  logic         adc_clk,
  input  logic         adc_rst_n,
  input  logic         adc_rst_n_pin,
  input  logic         adc_valid,
  input  logic [383:0] adc_data,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  output logic         word_valid,
  output logic         word_first,
  output logic         word_end,
  output logic [383:0] word_data,
  output logic         sender_in_reset
);

  logic         valid_prev;
  logic         toggle;
  logic [383:0] held_data;
  logic         held_first;
  logic         held_end;

  // track runs of valid words
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      valid_prev <= 1'b0;
      toggle <= 1'b0;
    end else begin
      valid_prev <= adc_valid;
      if (adc_valid || valid_prev) begin
        toggle <= !toggle;
      end
    end
  end

  // Leave the held word and its flags without a reset, so that a sender reset
  // never changes a transfer that the core may be loading. The word is taken
  // on every edge, because the core has loaded it 25.8 ns after its toggle and
  // the next edge comes at 50 ns, and so it needs neither an enable nor a gate.
  always_ff @(posedge adc_clk) begin
    held_data <= adc_data;
  end

  always_ff @(posedge adc_clk) begin
    if (adc_valid || valid_prev) begin
      held_first <= adc_valid && !valid_prev;
      held_end <= !adc_valid;
    end
  end

  // bring the sender reset into the core domain
  logic adc_rst_n_core;
  logic sender_running;

  bf_reset_sync u_sender_reset (
    .clk      (clk),
    .rst_n_in (adc_rst_n_pin),
    .test_mode(test_mode),
    .rst_n_out(adc_rst_n_core)
  );

  // Use the sender reset as data only after a second synchronizer. Its
  // asynchronous copy can fall anywhere in a cycle, and flops that took it
  // as data could then see it on different edges. The synchronizer has no
  // reset, so that it is valid as soon as the core leaves its own reset.
  bf_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_sender_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (adc_rst_n_core),
    .q    (sender_running)
  );

  assign sender_in_reset = !sender_running;

  // The toggle takes four stages, two more than the sender reset, so the
  // toggle that a sender reset clears never arrives before the reset does,
  // even where the reset's copy comes up to a cycle later and its first
  // stage resolves late.
  // The stages and the reference have no reset. They keep following the
  // toggle through either reset, and while the sender is in reset the toggle
  // is ignored, so no reset makes a transfer.
  logic toggle_sync;
  logic toggle_ref;
  logic accept;

  bf_sync #(
    .WIDTH (1),
    .STAGES(4)
  ) u_toggle_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (toggle),
    .q    (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_ref <= toggle_sync;
  end

  assign accept = (toggle_sync != toggle_ref) && sender_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_end <= 1'b0;
    end else begin
      word_valid <= accept;
      if (accept) begin
        word_first <= held_first;
        word_end <= held_end;
      end
    end
  end

  // load the held word into the core register
  logic word_gclk;

  // The word has no reset, so its gate stays shut during one.
  bf_clock_gate u_word_gate (
    .clk    (clk),
    .rst_n  (1'b1),
    .enable (accept),
    .test_en(scan_en),
    .gclk   (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    word_data <= held_data;
  end

endmodule
