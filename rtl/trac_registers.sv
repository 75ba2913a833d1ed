// -----------------------------------------------------------------------------
// trac_registers.sv
// Register file and status
// -----------------------------------------------------------------------------

module trac_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,
  input  logic             clearing,
  input  logic             frozen,
  input  logic [31:0]      dropped_count,
  input  logic [5:0]       fifo_peak,
  output logic             enable,
  output logic             parade,
  output logic             vector_enable,
  output logic [1:0]       decay,
  output logic [5:0][9:0]  gain,
  output logic [5:0][10:0] offset,
  output logic             dropped_clear,
  output logic             peak_clear
);

  import trac_pkg::*;

  // ===========================================================================
  // Address map
  // ===========================================================================

  localparam logic [7:0]  ADDRESS_CONTROL   = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS    = 8'h01;
  localparam logic [7:0]  ADDRESS_DROPPED   = 8'h02;
  localparam logic [7:0]  ADDRESS_FIFO_PEAK = 8'h03;
  localparam logic [7:0]  ADDRESS_ID        = 8'h04;
  localparam logic [7:0]  ADDRESS_GAIN      = 8'h08;
  localparam logic [7:0]  ADDRESS_OFFSET    = 8'h10;

  localparam logic [31:0] IDENTIFIER        = 32'h5452_4143;
  localparam logic [9:0]  GAIN_DEFAULT      = 10'h100;

  // ===========================================================================
  // Writes
  // ===========================================================================

  logic write;

  assign write         = access_valid & access_write;
  assign dropped_clear = write & (access_address == ADDRESS_DROPPED);
  assign peak_clear    = write & (access_address == ADDRESS_FIFO_PEAK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      parade        <= 1'b0;
      vector_enable <= 1'b0;
      decay         <= '0;
    end else if (write && access_address == ADDRESS_CONTROL) begin
      enable        <= access_wdata[0];
      parade        <= access_wdata[1];
      vector_enable <= access_wdata[2];
      decay         <= access_wdata[5:4];
    end
  end

  for (genvar component = 0; component < COMPONENTS; component++) begin : adjust
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gain[component] <= GAIN_DEFAULT;
      end else if (write && access_address == ADDRESS_GAIN + 8'(component)) begin
        gain[component] <= access_wdata[9:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset[component] <= '0;
      end else if (write && access_address == ADDRESS_OFFSET + 8'(component)) begin
        offset[component] <= access_wdata[10:0];
      end
    end
  end

  // ===========================================================================
  // Read mux
  // ===========================================================================

  always_comb begin
    access_rdata = '0;
    case (access_address)
      ADDRESS_CONTROL: begin
        access_rdata[0]   = enable;
        access_rdata[1]   = parade;
        access_rdata[2]   = vector_enable;
        access_rdata[5:4] = decay;
      end
      ADDRESS_STATUS: begin
        access_rdata[0] = clearing;
        access_rdata[1] = frozen;
      end
      ADDRESS_DROPPED: begin
        access_rdata = dropped_count;
      end
      ADDRESS_FIFO_PEAK: begin
        access_rdata[5:0] = fifo_peak;
      end
      ADDRESS_ID: begin
        access_rdata = IDENTIFIER;
      end
      default: begin
        for (int component = 0; component < COMPONENTS; component++) begin
          if (access_address == ADDRESS_GAIN + 8'(component)) begin
            access_rdata[9:0] = gain[component];
          end
          if (access_address == ADDRESS_OFFSET + 8'(component)) begin
            access_rdata[10:0] = offset[component];
          end
        end
      end
    endcase
  end

endmodule
