// Estimator register file
module regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  rd_addr [6],
  output logic [35:0] rd_data [6],
  output logic [31:0] rd_narrow [6],
  input  logic        wr_en [3],
  input  logic [5:0]  wr_addr [3],
  input  logic [35:0] wr_data [3]
);
  localparam int ENTRIES = 48;
  localparam int READ_PORTS = 6;
  localparam int WRITE_PORTS = 3;

  logic [35:0] entry [ENTRIES];

  // Entry storage
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [WRITE_PORTS-1:0] hit;
    logic [35:0]            next;
    logic                   gated_clk;
    logic [35:0]            value;

    for (genvar w = 0; w < WRITE_PORTS; w++) begin : g_hit
      assign hit[w] = wr_en[w] && (wr_addr[w] == 6'(e));
    end

    // Highest write port wins
    always_comb begin
      if (hit[2])
        next = wr_data[2];
      else if (hit[1])
        next = wr_data[1];
      else
        next = wr_data[0];
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (|hit),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    // Storage has no reset because every entry is written before it is read
    always_ff @(posedge gated_clk) begin
      value <= next;
    end

    assign entry[e] = value;
  end

  // Read ports
  for (genvar p = 0; p < READ_PORTS; p++) begin : g_read
    logic [35:0]            level1 [12];
    logic [35:0]            level2 [3];
    logic [35:0]            stored;
    logic [WRITE_PORTS-1:0] bypass_hit;
    logic [35:0]            selected;
    logic [31:0]            narrowed;

    // Select within groups of four
    for (genvar g = 0; g < 12; g++) begin : g_level1
      always_comb begin
        case (rd_addr[p][1:0])
          2'd0: level1[g] = entry[4*g];
          2'd1: level1[g] = entry[4*g + 1];
          2'd2: level1[g] = entry[4*g + 2];
          default: level1[g] = entry[4*g + 3];
        endcase
      end
    end

    // Select within groups of sixteen
    for (genvar h = 0; h < 3; h++) begin : g_level2
      always_comb begin
        case (rd_addr[p][3:2])
          2'd0: level2[h] = level1[4*h];
          2'd1: level2[h] = level1[4*h + 1];
          2'd2: level2[h] = level1[4*h + 2];
          default: level2[h] = level1[4*h + 3];
        endcase
      end
    end

    // Addresses 48 to 63 read entries 32 to 47
    always_comb begin
      if (rd_addr[p][5])
        stored = level2[2];
      else if (rd_addr[p][4])
        stored = level2[1];
      else
        stored = level2[0];
    end

    // Write-through bypass
    for (genvar w = 0; w < WRITE_PORTS; w++) begin : g_bypass
      assign bypass_hit[w] = wr_en[w] && (wr_addr[w] == rd_addr[p]);
    end

    always_comb begin
      if (bypass_hit[2])
        selected = wr_data[2];
      else if (bypass_hit[1])
        selected = wr_data[1];
      else if (bypass_hit[0])
        selected = wr_data[0];
      else
        selected = stored;
    end

    // Narrow I and Q
    regfile_narrow u_narrow_i (.value(selected[35:18]), .narrowed(narrowed[31:16]));
    regfile_narrow u_narrow_q (.value(selected[17:0]),  .narrowed(narrowed[15:0]));

    // Output registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_data[p]   <= '0;
        rd_narrow[p] <= '0;
      end else begin
        rd_data[p]   <= selected;
        rd_narrow[p] <= narrowed;
      end
    end
  end

  // Write port collisions
  for (genvar a = 0; a < WRITE_PORTS; a++) begin : g_collide_a
    for (genvar b = a + 1; b < WRITE_PORTS; b++) begin : g_collide_b
      assert property (@(posedge clk) disable iff (!rst_n)
                       !(wr_en[a] && wr_en[b] && wr_addr[a] == wr_addr[b]))
        else $error("regfile: write ports %0d and %0d both write entry %0d", a, b, wr_addr[a]);
    end
  end

  // Write addresses in range
  for (genvar w = 0; w < WRITE_PORTS; w++) begin : g_range
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(wr_en[w] && wr_addr[w] >= 6'(ENTRIES)))
      else $error("regfile: write port %0d addresses entry %0d", w, wr_addr[w]);
  end
endmodule
