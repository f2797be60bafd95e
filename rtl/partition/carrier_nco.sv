// Carrier NCO of the active slot and the complex wipeoff of each sample.
// The phase's top four bits index a 16-entry amplitude table for cosine and sine, and the
// phase advances by the rate after every real sample. The wiped-off sample is registered in
// four copies, one for each group of taps.
module carrier_nco (
  input  logic            clk,
  input  logic            scan_en,

  input  logic            load,
  input  logic            restart,
  input  logic [23:0]     fetched_phase,
  input  logic [23:0]     fetched_rate,

  input  logic [3:0]      sample_i,
  input  logic [3:0]      sample_q,
  input  logic            sample_valid,

  output logic [3:0][6:0] wiped_i,
  output logic [3:0][6:0] wiped_q,
  output logic [23:0]     final_phase
);

  logic [23:0] carrier_rate;
  logic [23:0] carrier_phase;

  logic rate_clock;

  clock_gate rate_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (rate_clock)
  );

  always_ff @(posedge rate_clock) begin
    carrier_rate <= fetched_rate;
  end

  assign final_phase = sample_valid ? carrier_phase + carrier_rate : carrier_phase;

  always_ff @(posedge clk) begin
    if (load) begin
      carrier_phase <= restart ? 24'd0 : fetched_phase;
    end else begin
      carrier_phase <= final_phase;
    end
  end

  // Amplitude table
  function automatic logic signed [2:0] amplitude(input logic [3:0] index);
    case (index)
      4'd0, 4'd1, 4'd15: return 3'sd3;
      4'd2, 4'd14:       return 3'sd2;
      4'd3, 4'd13:       return 3'sd1;
      4'd4, 4'd12:       return 3'sd0;
      4'd5, 4'd11:       return -3'sd1;
      4'd6, 4'd10:       return -3'sd2;
      default:           return -3'sd3;
    endcase
  endfunction

  logic [3:0]         table_index;
  logic signed [2:0]  cosine;
  logic signed [2:0]  sine;
  logic signed [3:0]  in_phase;
  logic signed [3:0]  quadrature;
  logic signed [6:0]  rotated_i;
  logic signed [6:0]  rotated_q;

  assign table_index = carrier_phase[23:20];
  assign cosine = amplitude(table_index);
  assign sine = amplitude(table_index - 4'd4);
  assign in_phase = $signed(sample_i);
  assign quadrature = $signed(sample_q);
  assign rotated_i = 7'(in_phase) * 7'(cosine) + 7'(quadrature) * 7'(sine);
  assign rotated_q = 7'(quadrature) * 7'(cosine) - 7'(in_phase) * 7'(sine);

  // Wiped-off sample copies
  // Synthesis would merge the four equal registers, so they carry the keep attribute. Yosys
  // takes it from the process, the declaration keeps the names.
  (* keep *) logic [3:0][6:0] copy_i;
  (* keep *) logic [3:0][6:0] copy_q;

  (* keep *)
  always_ff @(posedge clk) begin
    copy_i <= {4{sample_valid ? rotated_i : 7'sd0}};
    copy_q <= {4{sample_valid ? rotated_q : 7'sd0}};
  end

  assign wiped_i = copy_i;
  assign wiped_q = copy_q;

endmodule
