`timescale 1ns/1ps

package dac_ref_cases;

  int cases = 0;
  int failures = 0;

  function automatic void expect_code(string name, bit [3:0] seen, bit [3:0] expected);
    cases++;
    if (seen != expected) begin
      failures++;
      $display("ERROR reference case %s: %s instead of %s", name, dac_ref_model::fault_name(seen), dac_ref_model::fault_name(expected));
    end
  endfunction

  function automatic string list_text(int values [$]);
    string text = "";
    foreach (values[i])
      text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  function automatic void expect_lines(string name, dac_ref_model::dac_tables tables, bit [63:0] device, bit [29:0] region,
                                       int expected_line, int expected [$]);
    int line = tables.search(device, region);
    cases++;
    if (line != expected_line || tables.lines_read != expected) begin
      failures++;
      $display("ERROR reference case %s: line %0d after reading%s, expected line %0d after reading%s", name, line,
               list_text(tables.lines_read), expected_line, list_text(expected));
    end
  endfunction

  function automatic void put_line(dac_ref_model::dac_tables tables, bit [45:0] address, bit [63:0] d0, bit [63:0] d1,
                                   bit [63:0] d2, bit [63:0] d3);
    tables.poke(address, d0);
    tables.poke(address + 46'd8, d1);
    tables.poke(address + 46'd16, d2);
    tables.poke(address + 46'd24, d3);
  endfunction

  function automatic bit [63:0] rw(bit [29:0] first_region, bit [29:0] last_region);
    return dac_ref_model::descriptor(1'b1, 1'b1, 1'b1, first_region, last_region);
  endfunction

  function automatic bit [63:0] none();
    return dac_ref_model::descriptor(1'b0, 1'b1, 1'b1, 30'h3FFF_FFFF, 30'h0);
  endfunction

  // the search against its definition, on random sorted tables
  function automatic void search_sweep(dac_ref_model::dac_tables tables);
    bit [45:0] base = 46'h0000_0010_0000;
    bit [63:0] device;
    bit [29:0] first [$];
    bit [29:0] region;
    int definition;
    int line;
    for (int count = 1; count <= 9; count++)
      for (int trial = 0; trial < 20; trial++) begin
        first.delete();
        first.push_back(30'($urandom_range(40, 0)));
        for (int n = 1; n < count; n++)
          first.push_back(first[n - 1] + 30'($urandom_range(40, 1)));
        for (int n = 0; n < count; n++)
          put_line(tables, base + 46'(32 * n), rw(first[n], first[n]), none(), none(), none());
        device = dac_ref_model::device_entry(1'b1, base, 4'd1, 8'(count));
        for (int k = 0; k < 16; k++) begin
          region = k < 2 * count ? first[k / 2] - 30'(k % 2) : 30'($urandom_range(first[count - 1] + 5, 0));
          definition = 0;
          for (int n = 0; n < count; n++)
            if (first[n] <= region)
              definition = n;
          line = tables.search(device, region);
          cases++;
          if (line != definition || tables.lines_read.size() > $clog2(count) + 1) begin
            failures++;
            $display("ERROR reference search of %0d lines for region %0d: line %0d after reading%s, definition %0d",
                     count, region, line, list_text(tables.lines_read), definition);
          end
        end
      end
  endfunction

  function automatic int run();
    dac_ref_model::dac_tables tables = new();
    bit [45:0] dt_base = 46'h3FF0_0000_0000;
    bit [45:0] six = 46'h0000_0002_0000;
    bit [45:0] three = 46'h0000_0002_1000;
    bit [45:0] broken = 46'h0000_0002_2000;
    bit [45:0] level1 = 46'h0123_4000_0000;
    bit [63:0] device_six;
    bit [63:0] device_three;
    bit [63:0] device_broken;
    bit [63:0] word;
    int lines [$];
    cases = 0;
    failures = 0;

    tables.reset_configuration();
    tables.dt_base = dt_base;
    tables.enable = 1'b1;

    // endings of the search on each line
    device_six = dac_ref_model::device_entry(1'b1, six, 4'd7, 8'd6);
    put_line(tables, six + 46'd0, rw(30'h0010, 30'h0017), none(), none(), none());
    put_line(tables, six + 46'd32, rw(30'h0410, 30'h0417), none(), none(), none());
    put_line(tables, six + 46'd64, rw(30'h0810, 30'h0817), none(), none(), none());
    put_line(tables, six + 46'd96, rw(30'h0C10, 30'h0C17), none(), none(), none());
    put_line(tables, six + 46'd128, rw(30'h1010, 30'h1017), none(), none(), none());
    put_line(tables, six + 46'd160, rw(30'h1FF_FFF0, 30'h1FF_FFFF), none(), none(), none());
    expect_lines("below line 0", tables, device_six, 30'h0000, 0, '{3, 1, 0});
    expect_lines("line 0", tables, device_six, 30'h0010, 0, '{3, 1, 0});
    expect_lines("line 1", tables, device_six, 30'h0410, 1, '{3, 1, 2});
    expect_lines("line 2", tables, device_six, 30'h0900, 2, '{3, 1, 2});
    expect_lines("line 3", tables, device_six, 30'h0C10, 3, '{3, 4});
    expect_lines("line 4", tables, device_six, 30'h1010, 4, '{3, 4, 5});
    expect_lines("line 5", tables, device_six, 30'h1FF_FFFF, 5, '{3, 4, 5});
    expect_lines("above line 5", tables, device_six, 30'h3FFF_FFFF, 5, '{3, 4, 5});
    device_three = dac_ref_model::device_entry(1'b1, three, 4'd5, 8'd3);
    put_line(tables, three + 46'd0, rw(30'h0000, 30'h000F), none(), none(), none());
    put_line(tables, three + 46'd32, rw(30'h0100, 30'h01FF), none(), none(), none());
    put_line(tables, three + 46'd64, rw(30'h1000, 30'h1003), none(), none(), none());
    expect_lines("three, line 0", tables, device_three, 30'h0050, 0, '{1, 0});
    expect_lines("three, line 1", tables, device_three, 30'h0100, 1, '{1, 2});
    expect_lines("three, line 2", tables, device_three, 30'h1000, 2, '{1, 2});
    expect_lines("one line", tables, dac_ref_model::device_entry(1'b1, three, 4'd5, 8'd1), 30'h1000, 0, '{0});
    expect_lines("two lines, line 1", tables, dac_ref_model::device_entry(1'b1, three, 4'd5, 8'd2), 30'h0100, 1, '{1});
    expect_lines("two lines, line 0", tables, dac_ref_model::device_entry(1'b1, three, 4'd5, 8'd2), 30'h00FF, 0, '{1, 0});
    search_sweep(tables);

    // the malformed-line rules, each on the line where the search ends
    device_broken = dac_ref_model::device_entry(1'b1, broken, 4'd6, 8'd7);
    put_line(tables, broken + 46'd0, dac_ref_model::descriptor(1'b0, 1'b1, 1'b1, 30'h0010, 30'h001F), none(), none(), none());
    put_line(tables, broken + 46'd32, rw(30'h0100, 30'h010F), none(), rw(30'h0120, 30'h0120), none());
    put_line(tables, broken + 46'd64, rw(30'h0200, 30'h01F0), none(), none(), none());
    put_line(tables, broken + 46'd96, rw(30'h0300, 30'h030F), rw(30'h030F, 30'h0310), none(), none());
    put_line(tables, broken + 46'd128, rw(30'h0400, 30'h040F), rw(30'h0410, 30'h0500), none(), none());
    put_line(tables, broken + 46'd160, rw(30'h0500, 30'h050F), dac_ref_model::descriptor(1'b1, 1'b1, 1'b0, 30'h0520, 30'h052F),
             none(), none());
    put_line(tables, broken + 46'd192, rw(30'h0600, 30'h06FF), none(), none(), none());
    tables.poke(dt_base + 46'h800, device_broken);
    tables.level0[0] = dac_ref_model::level0_block(4'd6);
    expect_code("dac_ref_model::descriptor 0 invalid", tables.verdict(16'h0100, {30'h0010, 16'h0}, 13'd1, 1'b0), dac_ref_model::FAULT_TABLE_ERROR);
    expect_code("below the first line", tables.verdict(16'h0100, {30'h0001, 16'h0}, 13'd1, 1'b0), dac_ref_model::FAULT_TABLE_ERROR);
    expect_code("valid after invalid", tables.verdict(16'h0100, {30'h0100, 16'h0}, 13'd1, 1'b0), dac_ref_model::FAULT_TABLE_ERROR);
    expect_code("start above end", tables.verdict(16'h0100, {30'h0200, 16'h0}, 13'd1, 1'b0), dac_ref_model::FAULT_TABLE_ERROR);
    expect_code("start at previous end", tables.verdict(16'h0100, {30'h0300, 16'h0}, 13'd1, 1'b0), dac_ref_model::FAULT_TABLE_ERROR);
    expect_code("end at next first", tables.verdict(16'h0100, {30'h0400, 16'h0}, 13'd1, 1'b0), dac_ref_model::FAULT_TABLE_ERROR);
    expect_code("good line after a broken one", tables.verdict(16'h0100, {30'h0521, 16'h0}, 13'd1, 1'b0), dac_ref_model::FAULT_NONE);
    lines = '{3, 5, 6};
    cases++;
    if (tables.lines_read != lines) begin
      failures++;
      $display("ERROR reference case broken table: read%s", list_text(tables.lines_read));
    end
    expect_code("read-only write", tables.verdict(16'h0100, {30'h0521, 16'h0}, 13'd1, 1'b1), dac_ref_model::FAULT_PERMISSION);
    expect_code("gap in a good line", tables.verdict(16'h0100, {30'h0510, 16'h0}, 13'd1, 1'b0), dac_ref_model::FAULT_NO_RANGE);
    expect_code("last line", tables.verdict(16'h0100, {30'h0650, 16'h0}, 13'd1, 1'b1), dac_ref_model::FAULT_NONE);
    expect_code("past the last line", tables.verdict(16'h0100, {30'h0700, 16'h0}, 13'd1, 1'b1), dac_ref_model::FAULT_NO_RANGE);
    tables.poke(broken + 46'd160, dac_ref_model::descriptor(1'b1, 1'b0, 1'b1, 30'h0500, 30'h050F));
    expect_code("write-only read", tables.verdict(16'h0100, {30'h0505, 16'h0}, 13'd1, 1'b0), dac_ref_model::FAULT_PERMISSION);

    // every code, and the order between them
    tables.level0[0] = dac_ref_model::level0_table(level1);
    tables.level0[1] = dac_ref_model::level0_block(4'd5);
    tables.level0[2] = dac_ref_model::level0_block(4'hF);
    tables.level0[3] = {18'h3ABCD, 26'h0, 2'b11};
    tables.level0[4] = {18'h3ABCD, 26'h0, 2'b00};
    tables.level0[31] = dac_ref_model::level0_table(46'h3FFF_F000_0000);
    tables.poke(dt_base + 46'h7FFF8, dac_ref_model::device_entry(1'b1, three, 4'd5, 8'd3));
    tables.poke(dt_base + 46'h0008, dac_ref_model::device_entry(1'b0, three, 4'd5, 8'd3));
    tables.poke(dt_base + 46'h0010, dac_ref_model::device_entry(1'b1, three, 4'd5, 8'd0));
    tables.poke(dt_base + 46'h0018, dac_ref_model::device_entry(1'b1, six, 4'd7, 8'd6));
    tables.poke(dt_base + 46'h0020, dac_ref_model::device_entry(1'b1, 46'h0000_0002_3000, 4'd5, 8'd1));
    put_line(tables, 46'h0000_0002_3000, rw(30'h0000_0000, 30'h0000_000F),
             dac_ref_model::descriptor(1'b1, 1'b1, 1'b0, 30'h200_0000, 30'h200_0000), rw(30'h400_0000, 30'h800_0000),
             rw(30'h3FFF_FFF0, 30'h3FFF_FFFF));
    word = 64'hF50F_5A05_F0F0_5165;
    tables.poke(dac_ref_model::level1_address(tables.level0[0], 46'h0), word);
    tables.poke(dac_ref_model::level1_address(tables.level0[31], 46'h3FFF_FFFF_FFFF), 64'h5000_0000_0000_0000);
    expect_code("length 0", tables.verdict(16'h0004, 46'h0, 13'd0, 1'b0), dac_ref_model::FAULT_MALFORMED);
    expect_code("4096 from 0", tables.verdict(16'h0004, 46'h0, 13'd4096, 1'b1), dac_ref_model::FAULT_NONE);
    expect_code("4096 from 1", tables.verdict(16'h0004, 46'h1, 13'd4096, 1'b1), dac_ref_model::FAULT_MALFORMED);
    expect_code("last byte", tables.verdict(16'h0004, 46'hFFF, 13'd1, 1'b1), dac_ref_model::FAULT_NONE);
    expect_code("across 4 KB", tables.verdict(16'h0004, 46'hFFF, 13'd2, 1'b1), dac_ref_model::FAULT_MALFORMED);
    expect_code("length 8191", tables.verdict(16'h0004, 46'h0, 13'h1FFF, 1'b1), dac_ref_model::FAULT_MALFORMED);
    expect_code("granule 1 world", tables.verdict(16'h0004, 46'h1000, 13'd1, 1'b1), dac_ref_model::FAULT_WORLD);
    expect_code("granule 2 attribute 1", tables.verdict(16'h0004, 46'h2000, 13'd1, 1'b1), dac_ref_model::FAULT_WORLD);
    expect_code("granule 3 world", tables.verdict(16'h0004, 46'h3000, 13'd1, 1'b0), dac_ref_model::FAULT_NONE);
    expect_code("granule 4 attribute 0", tables.verdict(16'h0004, 46'h4000, 13'd1, 1'b0), dac_ref_model::FAULT_WORLD);
    expect_code("granule 5 attribute 15", tables.verdict(16'h0004, 46'h5000, 13'd1, 1'b0), dac_ref_model::FAULT_NONE);
    expect_code("granule 15 attribute 15", tables.verdict(16'h0004, 46'hF000, 13'd1, 1'b0), dac_ref_model::FAULT_NONE);
    expect_code("top of the space", tables.verdict(16'h0004, 46'h3FFF_FFFF_FFFF, 13'd1, 1'b1), dac_ref_model::FAULT_NONE);
    expect_code("top, across", tables.verdict(16'h0004, 46'h3FFF_FFFF_FFFF, 13'd2, 1'b1), dac_ref_model::FAULT_MALFORMED);
    expect_code("top, granule 14", tables.verdict(16'h0004, 46'h3FFF_FFFF_EFFF, 13'd1, 1'b1), dac_ref_model::FAULT_WORLD);
    expect_code("block of the world", tables.verdict(16'h0004, 46'h0200_0000_0000, 13'd8, 1'b0), dac_ref_model::FAULT_NONE);
    expect_code("read-only block write", tables.verdict(16'h0004, 46'h0200_0000_0000, 13'd8, 1'b1), dac_ref_model::FAULT_PERMISSION);
    expect_code("block 15", tables.verdict(16'h0004, 46'h0400_0000_0000, 13'd8, 1'b1), dac_ref_model::FAULT_NONE);
    expect_code("type 3", tables.verdict(16'h0004, 46'h0600_0000_0000, 13'd8, 1'b1), dac_ref_model::FAULT_NO_GRANULE);
    expect_code("type 0", tables.verdict(16'h0004, 46'h0800_0000_0000, 13'd8, 1'b1), dac_ref_model::FAULT_NO_GRANULE);
    expect_code("rid ffff", tables.verdict(16'hFFFF, {30'h0100, 16'h0}, 13'd8, 1'b1), dac_ref_model::FAULT_WORLD);
    expect_code("not valid", tables.verdict(16'h0001, 46'h0, 13'd8, 1'b1), dac_ref_model::FAULT_NO_DEVICE);
    expect_code("no entry", tables.verdict(16'h1234, 46'h0, 13'd8, 1'b1), dac_ref_model::FAULT_NO_DEVICE);
    expect_code("no lines", tables.verdict(16'h0002, 46'h0, 13'd8, 1'b1), dac_ref_model::FAULT_NO_RANGE);
    expect_code("six lines", tables.verdict(16'h0003, {30'h0C12, 16'h0}, 13'd8, 1'b1), dac_ref_model::FAULT_WORLD);

    tables.set_failing(dt_base + 46'h0008, 1'b1);
    expect_code("entry error before not valid", tables.verdict(16'h0001, 46'h0, 13'd8, 1'b1), dac_ref_model::FAULT_BUS_ERROR);
    expect_code("malformed before everything", tables.verdict(16'h0001, 46'h0, 13'd0, 1'b1), dac_ref_model::FAULT_MALFORMED);
    tables.enable = 1'b0;
    expect_code("disabled before entry error", tables.verdict(16'h0001, 46'h0, 13'd8, 1'b1), dac_ref_model::FAULT_DISABLED);
    expect_code("malformed before disabled", tables.verdict(16'h0001, 46'h0, 13'd0, 1'b1), dac_ref_model::FAULT_MALFORMED);
    tables.enable = 1'b1;
    tables.set_failing(six + 46'd128 + 46'd16, 1'b1);
    expect_code("line error on the path", tables.verdict(16'h0003, {30'h0C12, 16'h0}, 13'd8, 1'b1), dac_ref_model::FAULT_BUS_ERROR);
    expect_code("line error off the path", tables.verdict(16'h0003, {30'h0812, 16'h0}, 13'd8, 1'b1), dac_ref_model::FAULT_WORLD);
    tables.set_failing(six + 46'd128 + 46'd16, 1'b0);
    tables.set_failing(six + 46'd160 + 46'd24, 1'b1);
    expect_code("last line error, second beat", tables.verdict(16'h0003, {30'h1FF_FFF5, 16'h0}, 13'd8, 1'b1),
                dac_ref_model::FAULT_BUS_ERROR);
    tables.set_failing(six + 46'd160 + 46'd24, 1'b0);
    tables.set_failing(dac_ref_model::level1_address(tables.level0[0], 46'h0), 1'b1);
    expect_code("granule word error", tables.verdict(16'h0004, 46'h3000, 13'd1, 1'b0), dac_ref_model::FAULT_BUS_ERROR);
    expect_code("permission before granule error", tables.verdict(16'h0004, 46'h0200_0000_0000, 13'd1, 1'b1),
                dac_ref_model::FAULT_PERMISSION);
    expect_code("block ignores the word", tables.verdict(16'h0004, 46'h0200_0000_0000, 13'd1, 1'b0), dac_ref_model::FAULT_NONE);
    tables.set_failing(dac_ref_model::level1_address(tables.level0[0], 46'h0), 1'b0);
    tables.level0[0] = 46'h0;
    expect_code("granule after permission", tables.verdict(16'h0004, 46'h0, 13'd1, 1'b1), dac_ref_model::FAULT_NO_GRANULE);
    tables.poke(46'h0000_0002_3000, dac_ref_model::descriptor(1'b1, 1'b1, 1'b0, 30'h0, 30'hF));
    expect_code("permission before no granule", tables.verdict(16'h0004, 46'h0, 13'd1, 1'b1), dac_ref_model::FAULT_PERMISSION);
    expect_code("no granule", tables.verdict(16'h0004, 46'h0, 13'd1, 1'b0), dac_ref_model::FAULT_NO_GRANULE);

    $display("reference model: %0d of %0d own cases pass", cases - failures, cases);
    return failures;
  endfunction

endpackage
