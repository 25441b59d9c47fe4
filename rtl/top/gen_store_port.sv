// ---------------------------------------------------------------------------
// gen_store_port.sv
// Paint store ports: record fetch and bus access
// ---------------------------------------------------------------------------
module gen_store_port (
  input  logic             paint_clk,
  input  logic             rst_n,
  input  logic             sram_block,
  input  logic             scan_en,

  // record fetch
  input  logic             fetch_start,
  input  logic             fetch_claim,
  input  logic [5:0]       fetch_record,
  output logic             fetch_word_valid,
  output logic [1:0]       fetch_word_index,

  // bus access
  input  logic             bus_req,
  input  logic             bus_write,
  input  logic             bus_store,
  input  logic [7:0]       bus_addr,
  input  logic [63:0]      bus_wdata,
  output logic             bus_grant,

  // SRAM pins
  output logic [1:0]       mem_enable,
  output logic [1:0]       write_enable,
  output logic [1:0]       read_enable,
  output logic [1:0][7:0]  address,
  output logic [63:0]      write_data
);

  // ---------------------------------------------------------------------------
  // Fetch sequence
  // ---------------------------------------------------------------------------
  // Both stores are read in four cycles. Store 0 returns words 0, 1, 3, 2 and
  // store 1 words 7, 4, 5, 6, so that the control word arrives first and the
  // V row of the transform last.
  logic       fetch_active;
  logic [1:0] fetch_count;
  logic [5:0] record_q;
  logic       fetch_issue;
  logic [1:0] fetch_index;
  logic [5:0] fetch_id;
  logic [1:0] word0;
  logic [1:0] word1;
  logic       blocked;

  assign fetch_issue = fetch_start | fetch_active;
  assign fetch_index = fetch_start ? 2'd0 : fetch_count;
  assign fetch_id    = fetch_start ? fetch_record : record_q;
  assign blocked     = sram_block | scan_en;
  // The bus yields in every commit cycle, hit or miss, so that the grant
  // does not wait for the span control's record compare.
  assign bus_grant   = bus_req & ~fetch_claim & ~fetch_active & ~blocked;

  always_comb begin
    case (fetch_index)
      2'd0:    begin word0 = 2'd0; word1 = 2'd3; end
      2'd1:    begin word0 = 2'd1; word1 = 2'd0; end
      2'd2:    begin word0 = 2'd3; word1 = 2'd1; end
      default: begin word0 = 2'd2; word1 = 2'd2; end
    endcase
  end

  always_ff @(posedge paint_clk) begin
    if (fetch_start) begin
      assert (fetch_claim);
    end
  end

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_count  <= 2'd0;
    end else if (fetch_start) begin
      fetch_active <= 1'b1;
      fetch_count  <= 2'd1;
    end else if (fetch_active) begin
      fetch_active <= (fetch_count != 2'd3);
      fetch_count  <= fetch_count + 2'd1;
    end
  end

  always_ff @(posedge paint_clk) begin
    if (fetch_start) begin
      record_q <= fetch_record;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM input registers
  // ---------------------------------------------------------------------------
  // No reset here. The enables are cleared synchronously by the early block,
  // so an access that has been issued completes whole.
  always_ff @(posedge paint_clk) begin
    for (int s = 0; s < 2; s++) begin
      mem_enable[s]   <= ~blocked & (fetch_issue | (bus_grant & (bus_store == s[0])));
      write_enable[s] <= ~blocked & bus_grant & bus_write & (bus_store == s[0]);
      read_enable[s]  <= ~blocked & (fetch_issue | (bus_grant & ~bus_write & (bus_store == s[0])));
    end
    if (fetch_issue) begin
      address[0] <= {fetch_id, word0};
      address[1] <= {fetch_id, word1};
    end else if (bus_grant) begin
      address[0] <= bus_addr;
      address[1] <= bus_addr;
    end
    if (bus_grant && bus_write) begin
      write_data <= bus_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch data strobes
  // ---------------------------------------------------------------------------
  // The read data of an access issued at edge E is on the SRAM outputs in the
  // cycle after E + 1.
  logic       issue_valid;
  logic [1:0] issue_index;

  always_ff @(posedge paint_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      fetch_word_valid <= 1'b0;
    end else begin
      issue_valid      <= fetch_issue & ~blocked;
      fetch_word_valid <= issue_valid;
    end
  end

  always_ff @(posedge paint_clk) begin
    issue_index      <= fetch_index;
    fetch_word_index <= issue_index;
  end

endmodule
