// Storage read and broadcast

module store_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase,
  input  logic [2:0]   reps,

  input  logic [2:0]   write_enable,
  input  logic [9:0]   write_address,
  input  logic [63:0]  write_data,

  input  logic         pass1_read,
  input  logic [2:0]   pass1_mask,
  input  logic [9:0]   pass1_address,

  input  logic         broadcast_start,
  output logic         broadcast_busy,
  output logic [6:0]   hop_address,
  input  logic [3:0]   hop_offset,

  output logic [2:0]   store_enable,
  output logic [2:0]   store_write,
  output logic [29:0]  store_address,
  output logic [191:0] store_write_data,

  output logic         sample_valid,
  output logic         sample_parity,
  output logic [8:0]   sample_group,
  output logic [3:0]   sample_hop
);

  typedef enum logic [1:0] {
    IDLE,
    FIRST_HOP,
    ALIGN,
    READ
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic [9:0] address;
  logic [9:0] last_address;
  logic [3:0] hop_current;
  logic       read_valid;
  logic [9:0] read_address;

  logic [2:0]       tag_valid;
  logic [2:0][9:0]  tag_address;
  logic [2:0][3:0]  tag_hop;

  assign last_address = 10'((11'd8 << reps) - 11'd1);

  // read every address of the occasion in order, two per symbol group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= 3'd0;
      address     <= 10'd0;
      hop_address <= 7'd0;
      hop_current <= 4'd0;
      read_valid  <= 1'b0;
    end else begin
      read_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (broadcast_start) begin
            state       <= FIRST_HOP;
            hop_address <= 7'd0;
            wait_count  <= 3'd0;
            address     <= 10'd0;
          end
        end

        FIRST_HOP: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd6) begin
            state       <= ALIGN;
            hop_current <= hop_offset;
            hop_address <= 7'd1;
          end
        end

        // start so that the first word reaches the lanes on a read slot
        ALIGN: begin
          if (phase) begin
            state <= READ;
          end
        end

        READ: begin
          read_valid   <= 1'b1;
          read_address <= address;
          address      <= address + 10'd1;
          // take h(r), asked for eight cycles ago
          if (address[2:0] == 3'd0 && address != 10'd0) begin
            hop_current <= hop_offset;
            hop_address <= address[9:3] + 7'd1;
          end
          if (address == last_address) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // carry the group and hop along with the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_address <= {tag_address[1:0], read_address};
    tag_hop     <= {tag_hop[1:0], hop_current};
  end

  assign sample_valid   = tag_valid[2];
  assign sample_parity  = tag_address[2][0];
  assign sample_group   = tag_address[2][9:1];
  assign sample_hop     = tag_hop[2];
  assign broadcast_busy = (state != IDLE) || (tag_valid != 3'b000);

  // share the storage port between capture, pass 1 and the broadcast
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      store_enable[j]              = write_enable[j] | (pass1_read & pass1_mask[j]) | read_valid;
      store_write[j]               = write_enable[j];
      store_address[j*10 +: 10]    = write_enable[j] ? write_address : (pass1_read ? pass1_address : read_address);
      store_write_data[j*64 +: 64] = write_data;
    end
  end

endmodule
