`timescale 1ns/1ps

package dac_ref_model;

  localparam bit [3:0] FAULT_NONE = 4'd0;
  localparam bit [3:0] FAULT_MALFORMED = 4'd1;
  localparam bit [3:0] FAULT_DISABLED = 4'd2;
  localparam bit [3:0] FAULT_NO_DEVICE = 4'd3;
  localparam bit [3:0] FAULT_NO_RANGE = 4'd4;
  localparam bit [3:0] FAULT_PERMISSION = 4'd5;
  localparam bit [3:0] FAULT_WORLD = 4'd6;
  localparam bit [3:0] FAULT_NO_GRANULE = 4'd7;
  localparam bit [3:0] FAULT_BUS_ERROR = 4'd8;
  localparam bit [3:0] FAULT_TABLE_ERROR = 4'd9;

  // table entry encoders
  function automatic bit [63:0] device_entry(bit valid, bit [45:0] range_address, bit [3:0] world,
                                             bit [7:0] line_count);
    bit [63:0] entry = '0;
    entry[0] = valid;
    entry[45:5] = range_address[45:5];
    entry[55:52] = world;
    entry[63:56] = line_count;
    return entry;
  endfunction

  function automatic bit [63:0] descriptor(bit valid, bit read, bit write, bit [29:0] first_region,
                                           bit [29:0] last_region);
    bit [63:0] entry = '0;
    entry[0] = valid;
    entry[1] = read;
    entry[2] = write;
    entry[32:3] = first_region;
    entry[62:33] = last_region;
    return entry;
  endfunction

  function automatic bit [45:0] level0_table(bit [45:0] level1_address);
    bit [45:0] entry = '0;
    entry[1:0] = 2'd2;
    entry[45:28] = level1_address[45:28];
    return entry;
  endfunction

  function automatic bit [45:0] level0_block(bit [3:0] attribute);
    bit [45:0] entry = '0;
    entry[1:0] = 2'd1;
    entry[5:2] = attribute;
    return entry;
  endfunction

  function automatic bit [45:0] level1_address(bit [45:0] level0_entry, bit [45:0] address);
    return {level0_entry[45:28], address[40:16], 3'b000};
  endfunction

  function automatic bit [29:0] region_of(bit [45:0] address);
    return address[45:16];
  endfunction

  function automatic string fault_name(bit [3:0] code);
    case (code)
      FAULT_NONE: return "ALLOWED";
      FAULT_MALFORMED: return "MALFORMED";
      FAULT_DISABLED: return "DISABLED";
      FAULT_NO_DEVICE: return "NO_DEVICE";
      FAULT_NO_RANGE: return "NO_RANGE";
      FAULT_PERMISSION: return "PERMISSION";
      FAULT_WORLD: return "WORLD";
      FAULT_NO_GRANULE: return "NO_GRANULE";
      FAULT_BUS_ERROR: return "BUS_ERROR";
      FAULT_TABLE_ERROR: return "TABLE_ERROR";
      default: return $sformatf("CODE%0d", code);
    endcase
  endfunction

  // One state of everything that decides a verdict: the memory seen by the
  // AXI port (with the words whose reads fail) and the block's configuration.
  class dac_tables;
    bit [63:0] memory [bit [42:0]];
    bit broken [bit [42:0]];
    bit enable;
    bit [45:0] dt_base;
    bit [45:0] level0 [32];
    int lines_read [$];

    function dac_tables clone();
      dac_tables other = new();
      other.memory = memory;
      other.broken = broken;
      other.enable = enable;
      other.dt_base = dt_base;
      other.level0 = level0;
      return other;
    endfunction

    function void reset_configuration();
      enable = 1'b0;
      dt_base = '0;
      foreach (level0[i])
        level0[i] = '0;
    endfunction

    function bit [63:0] peek(bit [45:0] address);
      if (memory.exists(address[45:3]))
        return memory[address[45:3]];
      return 64'h0;
    endfunction

    function void poke(bit [45:0] address, bit [63:0] value);
      memory[address[45:3]] = value;
    endfunction

    function bit failing(bit [45:0] address);
      return broken.exists(address[45:3]) && broken[address[45:3]];
    endfunction

    function void set_failing(bit [45:0] address, bit fail);
      if (fail)
        broken[address[45:3]] = 1'b1;
      else if (broken.exists(address[45:3]))
        broken.delete(address[45:3]);
    endfunction

    function bit [45:0] device_address(bit [15:0] rid);
      return dt_base + {27'b0, rid, 3'b000};
    endfunction

    function bit [45:0] line_address(bit [63:0] device, int line);
      return {device[45:5], 5'b00000} + 46'(32 * line);
    endfunction

    function bit line_failing(bit [45:0] address);
      for (int i = 0; i < 4; i++)
        if (failing(address + 46'(8 * i)))
          return 1'b1;
      return 1'b0;
    endfunction

    // descriptor i of a line
    function bit [63:0] line_word(bit [45:0] address, int i);
      return peek(address + 46'(8 * i));
    endfunction

    // the malformed-line rules of the range table
    function bit line_malformed(bit [63:0] device, int line, int line_count);
      bit [45:0] address = line_address(device, line);
      bit seen_invalid = 1'b0;
      bit have_previous = 1'b0;
      bit [29:0] previous_end = '0;
      bit [63:0] word;
      if (!line_word(address, 0)[0])
        return 1'b1;
      for (int i = 0; i < 4; i++) begin
        word = line_word(address, i);
        if (!word[0]) begin
          seen_invalid = 1'b1;
          continue;
        end
        if (seen_invalid)
          return 1'b1;
        if (word[32:3] > word[62:33])
          return 1'b1;
        if (have_previous && word[32:3] <= previous_end)
          return 1'b1;
        previous_end = word[62:33];
        have_previous = 1'b1;
      end
      if (line + 1 < line_count)
        if (previous_end >= line_word(line_address(device, line + 1), 0)[32:3])
          return 1'b1;
      return 1'b0;
    endfunction

    // Runs the search of the range table and leaves the lines it reads in
    // lines_read. Returns the line, or -1 when a read fails. Line lo has
    // been read already exactly when some read moved lo.
    function int search(bit [63:0] device, bit [29:0] region);
      int line_count = int'(device[63:56]);
      int low = 0;
      int high = line_count - 1;
      int middle;
      int last_at_or_below = -1;
      lines_read.delete();
      while (low < high) begin
        middle = (low + high + 1) / 2;
        lines_read.push_back(middle);
        if (line_failing(line_address(device, middle)))
          return -1;
        if (line_word(line_address(device, middle), 0)[32:3] <= region) begin
          low = middle;
          last_at_or_below = middle;
        end else begin
          high = middle - 1;
        end
      end
      if (low != last_at_or_below) begin
        lines_read.push_back(low);
        if (line_failing(line_address(device, low)))
          return -1;
      end
      return low;
    endfunction

    function bit [3:0] verdict(bit [15:0] rid, bit [45:0] address, bit [12:0] length, bit write);
      bit [45:0] entry_address;
      bit [63:0] device;
      bit [29:0] region = address[45:16];
      int line;
      bit [45:0] line_start;
      bit [63:0] word;
      bit found = 1'b0;
      bit [63:0] covering = '0;
      bit [45:0] l0;
      bit [3:0] attribute;
      bit [45:0] l1;
      lines_read.delete();

      if (length == 0 || int'(address[11:0]) + int'(length) > 4096)
        return FAULT_MALFORMED;
      if (!enable)
        return FAULT_DISABLED;

      entry_address = device_address(rid);
      if (failing(entry_address))
        return FAULT_BUS_ERROR;
      device = peek(entry_address);
      if (!device[0])
        return FAULT_NO_DEVICE;
      if (device[63:56] == 8'd0)
        return FAULT_NO_RANGE;

      line = search(device, region);
      if (line < 0)
        return FAULT_BUS_ERROR;
      if (line_malformed(device, line, int'(device[63:56])))
        return FAULT_TABLE_ERROR;
      line_start = line_address(device, line);
      for (int i = 0; i < 4; i++) begin
        word = line_word(line_start, i);
        if (word[0] && word[32:3] <= region && region <= word[62:33] && !found) begin
          covering = word;
          found = 1'b1;
        end
      end
      if (!found)
        return FAULT_NO_RANGE;
      if (write ? !covering[2] : !covering[1])
        return FAULT_PERMISSION;

      l0 = level0[address[45:41]];
      case (l0[1:0])
        2'd1: attribute = l0[5:2];
        2'd2: begin
          l1 = level1_address(l0, address);
          if (failing(l1))
            return FAULT_BUS_ERROR;
          word = peek(l1);
          attribute = word[4 * address[15:12] +: 4];
        end
        default: return FAULT_NO_GRANULE;
      endcase
      if (attribute != device[55:52] && attribute != 4'hF)
        return FAULT_WORLD;
      return FAULT_NONE;
    endfunction
  endclass

endpackage
