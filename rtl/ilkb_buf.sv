module ilkb_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bank_write_valid,
  input  logic [2:0]   bank_write_slice,
  input  logic [7:0]   bank_write_segment,
  input  logic [127:0] bank_write_data,

  input  logic         read_valid,
  input  logic         read_zero,
  input  logic [2:0]   read_slice,
  input  logic [7:0]   read_segment,
  output logic         read_accept,
  output logic [127:0] read_data,

  input  logic         link_fill_valid,
  input  logic [7:0]   link_fill_segment,
  input  logic [17:0]  link_fill_word,
  input  logic         link_commit_valid,
  input  logic [7:0]   link_commit_segment,
  input  logic [17:0]  link_commit_word,

  input  logic         link_read_valid,
  input  logic [7:0]   link_read_segment,
  output logic         link_read_accept,
  output logic [17:0]  link_read_word
);

  logic         reset_active;

  assign reset_active = !rst_n;

  // write holding register, two places
  logic [1:0]   hold_count;
  logic [2:0]   hold0_slice;
  logic [7:0]   hold0_segment;
  logic [127:0] hold0_data;
  logic [2:0]   hold1_slice;
  logic [7:0]   hold1_segment;
  logic [127:0] hold1_data;

  logic         write_candidate;
  logic [2:0]   write_slice;
  logic [7:0]   write_segment;
  logic [127:0] write_data;
  logic         collide;
  logic         hold_room;
  logic         read_owed;
  logic         read_wins;
  logic         write_go;

  assign write_candidate = (hold_count != 2'd0) | bank_write_valid;
  assign write_slice = (hold_count != 2'd0) ? hold0_slice : bank_write_slice;
  assign write_segment = (hold_count != 2'd0) ? hold0_segment : bank_write_segment;
  assign write_data = (hold_count != 2'd0) ? hold0_data : bank_write_data;

  // bank access rule
  assign collide = write_candidate & read_valid & !read_zero & (write_slice == read_slice);
  assign hold_room = !((hold_count == 2'd2) & bank_write_valid);
  assign read_wins = collide & read_owed & hold_room;
  assign write_go = write_candidate & !read_wins;
  assign read_accept = read_valid & (read_zero | !collide | read_wins);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_owed <= 1'b0;
    end else if (collide) begin
      read_owed <= !read_wins;
    end
  end

  // holding register update
  logic         hold0_load;
  logic         hold1_load;
  logic [2:0]   hold0_slice_next;
  logic [7:0]   hold0_segment_next;
  logic [127:0] hold0_data_next;
  logic         hold0_clock;
  logic         hold1_clock;

  assign hold0_load = ((hold_count == 2'd0) & !write_go & bank_write_valid)
                    | ((hold_count != 2'd0) & write_go);
  assign hold1_load = ((hold_count == 2'd1) & !write_go & bank_write_valid)
                    | ((hold_count == 2'd2) & write_go);
  assign hold0_slice_next = (hold_count == 2'd2) ? hold1_slice : bank_write_slice;
  assign hold0_segment_next = (hold_count == 2'd2) ? hold1_segment : bank_write_segment;
  assign hold0_data_next = (hold_count == 2'd2) ? hold1_data : bank_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_count + {1'b0, bank_write_valid} - {1'b0, write_go};
    end
  end

  ilkb_cg u_cg_hold0 (
    .clk          (clk),
    .enable       (hold0_load),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (hold0_clock)
  );

  ilkb_cg u_cg_hold1 (
    .clk          (clk),
    .enable       (hold1_load),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (hold1_clock)
  );

  always_ff @(posedge hold0_clock) begin
    hold0_slice <= hold0_slice_next;
    hold0_segment <= hold0_segment_next;
    hold0_data <= hold0_data_next;
  end

  always_ff @(posedge hold1_clock) begin
    hold1_slice <= bank_write_slice;
    hold1_segment <= bank_write_segment;
    hold1_data <= bank_write_data;
  end

  // bank port registers
  logic [7:0]   port_enable;
  logic [7:0]   port_write;
  // packed, so that synthesis keeps one register name per bit and the netlist
  // pairs with the RTL bit for bit
  logic [7:0][7:0] port_address;
  logic [127:0] port_data;
  logic         port_data_clock;

  // each bank decides from its own compares, so the port registers by the
  // macros do not wait for the global collision result
  logic         read_priority;
  logic [7:0]   write_here;
  logic [7:0]   read_here;
  logic [7:0]   write_bank_go;
  logic [7:0]   read_bank_go;

  assign read_priority = read_owed & hold_room;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_here[bank] = write_candidate & (write_slice == bank[2:0]);
      read_here[bank] = read_valid & !read_zero & (read_slice == bank[2:0]);
      write_bank_go[bank] = write_here[bank] & !(read_here[bank] & read_priority);
      read_bank_go[bank] = read_here[bank] & !(write_here[bank] & !read_priority);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n) begin
        port_enable[bank] <= 1'b0;
        port_write[bank] <= 1'b0;
        port_address[bank] <= '0;
      end else begin
        port_enable[bank] <= write_bank_go[bank] | read_bank_go[bank];
        port_write[bank] <= write_bank_go[bank];
        port_address[bank] <= write_bank_go[bank] ? write_segment : read_segment;
      end
    end
  end

  ilkb_cg u_cg_port_data (
    .clk          (clk),
    .enable       (write_go),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (port_data_clock)
  );

  always_ff @(posedge port_data_clock) begin
    port_data <= write_data;
  end

  logic [127:0] bank_read_data [8];

  ilkb_bank u_bank_0 (
    .clk        (clk),
    .enable     (port_enable[0]),
    .write      (port_write[0]),
    .address    (port_address[0]),
    .write_data (port_data),
    .read_data  (bank_read_data[0])
  );

  ilkb_bank u_bank_1 (
    .clk        (clk),
    .enable     (port_enable[1]),
    .write      (port_write[1]),
    .address    (port_address[1]),
    .write_data (port_data),
    .read_data  (bank_read_data[1])
  );

  ilkb_bank u_bank_2 (
    .clk        (clk),
    .enable     (port_enable[2]),
    .write      (port_write[2]),
    .address    (port_address[2]),
    .write_data (port_data),
    .read_data  (bank_read_data[2])
  );

  ilkb_bank u_bank_3 (
    .clk        (clk),
    .enable     (port_enable[3]),
    .write      (port_write[3]),
    .address    (port_address[3]),
    .write_data (port_data),
    .read_data  (bank_read_data[3])
  );

  ilkb_bank u_bank_4 (
    .clk        (clk),
    .enable     (port_enable[4]),
    .write      (port_write[4]),
    .address    (port_address[4]),
    .write_data (port_data),
    .read_data  (bank_read_data[4])
  );

  ilkb_bank u_bank_5 (
    .clk        (clk),
    .enable     (port_enable[5]),
    .write      (port_write[5]),
    .address    (port_address[5]),
    .write_data (port_data),
    .read_data  (bank_read_data[5])
  );

  ilkb_bank u_bank_6 (
    .clk        (clk),
    .enable     (port_enable[6]),
    .write      (port_write[6]),
    .address    (port_address[6]),
    .write_data (port_data),
    .read_data  (bank_read_data[6])
  );

  ilkb_bank u_bank_7 (
    .clk        (clk),
    .enable     (port_enable[7]),
    .write      (port_write[7]),
    .address    (port_address[7]),
    .write_data (port_data),
    .read_data  (bank_read_data[7])
  );

  // read select, one-hot so a zero read (close entry) gives zero data
  logic [7:0]   select_stage1;
  logic [7:0]   select_stage2;
  logic         zero_stage1;
  logic         zero_stage2;
  logic         select_load;
  logic         select_clock;
  logic [127:0] selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_stage1 <= '0;
      select_stage2 <= '0;
      zero_stage1 <= 1'b0;
      zero_stage2 <= 1'b0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        select_stage1[bank] <= read_bank_go[bank];
      end
      select_stage2 <= select_stage1;
      zero_stage1 <= read_accept & read_zero;
      zero_stage2 <= zero_stage1;
    end
  end

  always_comb begin
    selected = '0;
    for (int bank = 0; bank < 8; bank++) begin
      selected = selected | (bank_read_data[bank] & {128{select_stage2[bank]}});
    end
  end

  assign select_load = (select_stage2 != 8'd0) | zero_stage2;

  ilkb_cg u_cg_select (
    .clk          (clk),
    .enable       (select_load),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (select_clock)
  );

  always_ff @(posedge select_clock) begin
    read_data <= selected;
  end

  // link memory: the enqueue's write always goes first, commit before fill
  logic         fill_held_valid;
  logic [7:0]   fill_held_segment;
  logic [17:0]  fill_held_word;
  logic         link_write;
  logic [7:0]   link_write_segment;
  logic [17:0]  link_write_word;
  logic         link_port_enable;
  logic         link_port_write;
  logic [7:0]   link_port_address;
  logic [17:0]  link_port_data;

  assign link_write = link_commit_valid | fill_held_valid | link_fill_valid;
  assign link_write_segment = link_commit_valid ? link_commit_segment
                            : fill_held_valid ? fill_held_segment : link_fill_segment;
  assign link_write_word = link_commit_valid ? link_commit_word
                         : fill_held_valid ? fill_held_word : link_fill_word;
  assign link_read_accept = link_read_valid & !link_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_held_valid <= 1'b0;
      fill_held_segment <= '0;
      fill_held_word <= '0;
      link_port_enable <= 1'b0;
      link_port_write <= 1'b0;
      link_port_address <= '0;
      link_port_data <= '0;
    end else begin
      if (link_commit_valid) begin
        if (!fill_held_valid) begin
          fill_held_valid <= link_fill_valid;
          fill_held_segment <= link_fill_segment;
          fill_held_word <= link_fill_word;
        end
      end else if (fill_held_valid) begin
        fill_held_valid <= link_fill_valid;
        fill_held_segment <= link_fill_segment;
        fill_held_word <= link_fill_word;
      end
      link_port_enable <= link_write | link_read_valid;
      link_port_write <= link_write;
      link_port_address <= link_write ? link_write_segment : link_read_segment;
      link_port_data <= link_write_word;
    end
  end

  ilkb_linkmem u_linkmem (
    .clk        (clk),
    .enable     (link_port_enable),
    .write      (link_port_write),
    .address    (link_port_address),
    .write_data (link_port_data),
    .read_data  (link_read_word)
  );

  assert property (@(posedge clk) disable iff (!rst_n)
    !(link_commit_valid & fill_held_valid & link_fill_valid));

endmodule
