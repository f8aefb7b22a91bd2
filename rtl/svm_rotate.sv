// Butterfly stages that move lane l to lane l ^ key over eight lanes.
module svm_rotate #(
  parameter int WIDTH       = 128,
  parameter int FIRST_STAGE = 0,   // key bit of the first butterfly stage
  parameter int LAST_STAGE  = 2    // key bit of the last butterfly stage
) (
  input  logic [8*(LAST_STAGE-FIRST_STAGE+1)-1:0] select,  // key bit of stage s for output lane l at [8s + l]
  input  logic [8*WIDTH-1:0]                      in_data,
  output logic [8*WIDTH-1:0]                      out_data
);

  localparam int STAGES = LAST_STAGE - FIRST_STAGE + 1;

  logic [8*WIDTH-1:0] stage_data [STAGES+1];

  assign stage_data[0] = in_data;

  // BUTTERFLY STAGES
  // Every output lane of a stage has its own select, so a lane that no read
  // needs can hold its select while the others follow the key.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BIT = FIRST_STAGE + s;

    for (genvar l = 0; l < 8; l++) begin : g_lane
      localparam int PARTNER = l ^ (1 << BIT);

      assign stage_data[s+1][WIDTH*l +: WIDTH] = select[8*s + l] ? stage_data[s][WIDTH*PARTNER +: WIDTH]
                                                                 : stage_data[s][WIDTH*l +: WIDTH];
    end
  end

  assign out_data = stage_data[STAGES];

endmodule
