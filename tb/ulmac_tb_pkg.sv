// Dibble-ULMAC testbench definitions

package ulmac_tb_pkg;

  // legs and sizes
  localparam int NR = 0;
  localparam int LTE = 1;
  localparam int CHANNELS = 12;
  localparam int STORE_WORDS = 1536;
  localparam int MAX_PDU_BYTES = 2047;
  localparam int LTE_MAX_SDUS = 32;
  localparam int ROOM_WORDS = 65;
  localparam int RING_DESCRIPTORS = 128;
  localparam int MIN_RING_WORDS = 66;
  localparam int MAX_GRANT_BYTES = 262143;

  // pdcp_room sampled this many edges after the edge that takes a PDU's last beat accounts for the PDU
  localparam int ROOM_LAG_CYCLES = 16;

  // A grant accepted this many edges after the edge that takes a PDU's last beat takes the PDU into account,
  // with two PDUs ahead of it in the input or with none
  localparam int VISIBLE_CYCLES = 12;
  localparam int VISIBLE_IDLE_CYCLES = 6;

  // global registers
  localparam int REG_ID = 'h000;
  localparam int REG_PARAMS = 'h004;
  localparam int REG_LCP_TICK = 'h008;
  localparam int REG_STATUS = 'h00C;
  localparam int REG_PDU_DROPS = 'h010;
  localparam int REG_GRANT_ERRORS = 'h014;
  localparam int REG_NR_BLOCKS = 'h018;
  localparam int REG_LTE_BLOCKS = 'h01C;
  localparam int REG_DESC_ERRORS = 'h020;

  // channel registers
  localparam int REG_CHANNEL = 'h100;
  localparam int CH_CTRL = 'h00;
  localparam int CH_LCID = 'h04;
  localparam int CH_PBR = 'h08;
  localparam int CH_BSD = 'h0C;
  localparam int CH_RING = 'h10;
  localparam int CH_THRESH = 'h14;
  localparam int CH_BACKLOG = 'h18;
  localparam int CH_STATUS = 'h1C;

  // CH_CTRL fields
  localparam int CTRL_ENABLE = 1;
  localparam int CTRL_NR = 2;
  localparam int CTRL_LTE = 4;
  localparam int CTRL_PRIMARY_LTE = 8;

  // AXI responses
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;
  localparam int RESP_ABORTED = -1;

  localparam int ID_VALUE = 'h554C4D43;

  // run state shared by every part of the bench
  longint now;
  int failures;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) $display("ERROR cycle %0d: %s", now, text);
    if (failures == 40) $display("ERROR further errors are counted only");
  endfunction

  function automatic int channel_reg(int channel, int offset);
    return REG_CHANNEL + 'h20 * channel + offset;
  endfunction

  function automatic string leg_name(int leg);
    return leg == NR ? "NR" : "LTE";
  endfunction

  // Writable bits of a register, zero for a read-only or unmapped address
  function automatic int writable_mask(int address);
    int offset;
    if (address == REG_LCP_TICK) return 'h0000FFFF;
    if (address < REG_CHANNEL || address >= REG_CHANNEL + 'h20 * CHANNELS) return 0;
    offset = (address - REG_CHANNEL) % 'h20;
    case (offset)
      CH_CTRL: return 'h000000FF;
      CH_LCID: return 'h00001F3F;
      CH_PBR: return 'h0000FFFF;
      CH_BSD: return 'h000FFFFF;
      CH_RING: return 'h07FF07FF;
      CH_THRESH: return 'h000FFFFF;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_register(int address);
    if (address[1:0] != 0) return 0;
    if (address <= REG_DESC_ERRORS) return 1;
    return address >= REG_CHANNEL && address < REG_CHANNEL + 'h20 * CHANNELS;
  endfunction

  // LCIDs used on each leg
  function automatic int default_lcid(int leg, int channel);
    return leg == NR ? 33 + 2 * channel : 3 + 2 * channel;
  endfunction

  class ulmac_pdu;
    int channel;
    int serial;
    int length;
    byte unsigned data[];
    longint first_cycle;
    longint last_cycle;
    longint visible_cycle;
    int owner = -1;
    bit may_drop;
    bit lost;
  endclass

  typedef struct {
    int lcid;
    int offset;
    int length;
  } sdu_t;

  // subheader sizes
  function automatic int nr_subheader_bytes(int length);
    return length > 255 ? 3 : 2;
  endfunction

  function automatic int lte_subheader_bytes(int length);
    return length > 127 ? 3 : 2;
  endfunction

  // Whether an SDU of the given length fits behind the SDUs already placed
  function automatic bit sdu_fits(int leg, int size, int used, int count, int length);
    if (leg == NR) return used + nr_subheader_bytes(length) + length <= size;
    return count < LTE_MAX_SDUS && used + length + 1 <= size;
  endfunction

  // Bytes that an SDU adds to the used count of sdu_fits
  function automatic int sdu_cost(int leg, int length);
    return length + (leg == NR ? nr_subheader_bytes(length) : lte_subheader_bytes(length));
  endfunction

  // Build the header and padding of a block with SDU bytes left zero
  function automatic string layout_block(int leg, int size, int lcid[$], int length[$],
                                         output byte unsigned image[], output int offset[$]);
    int position;
    int count;
    int remainder;
    int header_full;
    int payload;
    image = new[size];
    foreach (image[i]) image[i] = 0;
    offset.delete();
    count = length.size();
    position = 0;

    // NR: subheader before each SDU, then padding
    if (leg == NR) begin
      for (int i = 0; i < count; i++) begin
        int header = nr_subheader_bytes(length[i]);
        if (position + header + length[i] > size)
          return $sformatf("SDU %0d of %0d bytes does not fit at byte %0d of %0d", i, length[i], position, size);
        if (header == 2) begin
          image[position] = lcid[i] & 'h3F;
          image[position + 1] = length[i] & 'hFF;
        end else begin
          image[position] = 'h40 | (lcid[i] & 'h3F);
          image[position + 1] = (length[i] >> 8) & 'hFF;
          image[position + 2] = length[i] & 'hFF;
        end
        offset.push_back(position + header);
        position += header + length[i];
      end
      if (position < size) image[position] = 'h3F;
      return "";
    end

    // LTE: all subheaders first
    if (count > LTE_MAX_SDUS) return $sformatf("%0d SDUs in one LTE block", count);
    if (count == 0) begin
      if (size > 0) image[0] = 'h1F;
      return "";
    end
    header_full = 0;
    payload = 0;
    for (int i = 0; i < count; i++) begin
      if (i < count - 1) header_full += lte_subheader_bytes(length[i]);
      payload += length[i];
    end
    remainder = size - (header_full + 1 + payload);
    if (remainder < 0) return $sformatf("%0d SDUs of %0d bytes overfill a block of %0d", count, payload, size);
    if (remainder == 1 || remainder == 2) begin
      for (int r = 0; r < remainder; r++) begin
        image[position] = 'h3F;
        position++;
      end
    end
    for (int i = 0; i < count; i++) begin
      if (i == count - 1 && remainder < 3) begin
        image[position] = lcid[i] & 'h1F;
        position++;
      end else begin
        image[position] = 'h20 | (lcid[i] & 'h1F);
        if (length[i] <= 127) begin
          image[position + 1] = length[i];
          position += 2;
        end else begin
          image[position + 1] = 'h80 | ((length[i] >> 8) & 'h7F);
          image[position + 2] = length[i] & 'hFF;
          position += 3;
        end
      end
    end
    if (remainder >= 3) begin
      image[position] = 'h1F;
      position++;
    end
    for (int i = 0; i < count; i++) begin
      offset.push_back(position);
      position += length[i];
    end
    return "";
  endfunction

  // Find the SDUs of an NR block
  function automatic string parse_nr(const ref byte unsigned image[], input int size, output sdu_t sdus[$]);
    int position = 0;
    sdus.delete();
    while (position < size) begin
      int first = image[position];
      sdu_t sdu;
      int header;
      if ((first & 'h3F) == 63) return "";
      if (first & 'h80) return $sformatf("subheader at byte %0d has R set (%02x)", position, first);
      header = (first & 'h40) ? 3 : 2;
      if (position + header > size) return $sformatf("subheader at byte %0d runs past the block", position);
      if (header == 2) sdu.length = image[position + 1];
      else sdu.length = (int'(image[position + 1]) << 8) | image[position + 2];
      if (sdu.length == 0) return $sformatf("subheader at byte %0d gives length zero", position);
      if (position + header + sdu.length > size)
        return $sformatf("SDU of %0d bytes at byte %0d runs past the block of %0d", sdu.length, position, size);
      sdu.lcid = first & 'h3F;
      sdu.offset = position + header;
      sdus.push_back(sdu);
      position += header + sdu.length;
    end
    return "";
  endfunction

  // Find the SDUs of an LTE block
  function automatic string parse_lte(const ref byte unsigned image[], input int size, output sdu_t sdus[$]);
    int position = 0;
    bit compact = 0;
    sdus.delete();
    forever begin
      int first;
      sdu_t sdu;
      if (position >= size) return "header runs past the block";
      if (sdus.size() > LTE_MAX_SDUS + 2) return "too many subheaders";
      first = image[position];
      if (first & 'hC0) return $sformatf("subheader at byte %0d has R or F2 set (%02x)", position, first);
      sdu.lcid = first & 'h1F;
      if (sdu.lcid == 31) begin
        position++;
        if (first & 'h20) continue;
        break;
      end
      if (!(first & 'h20)) begin
        sdu.length = -1;
        sdus.push_back(sdu);
        position++;
        compact = 1;
        break;
      end
      if (position + 2 > size) return $sformatf("subheader at byte %0d runs past the block", position);
      if (image[position + 1] & 'h80) begin
        if (position + 3 > size) return $sformatf("subheader at byte %0d runs past the block", position);
        sdu.length = ((int'(image[position + 1]) & 'h7F) << 8) | image[position + 2];
        position += 3;
      end else begin
        sdu.length = image[position + 1];
        position += 2;
      end
      if (sdu.length == 0) return $sformatf("subheader before byte %0d gives length zero", position);
      sdus.push_back(sdu);
    end
    foreach (sdus[i]) begin
      if (sdus[i].length < 0) sdus[i].length = size - position;
      if (sdus[i].length <= 0) return "compact subheader leaves no SDU bytes";
      if (position + sdus[i].length > size)
        return $sformatf("SDU %0d of %0d bytes runs past the block of %0d", i, sdus[i].length, size);
      sdus[i].offset = position;
      position += sdus[i].length;
    end
    return "";
  endfunction

  // Parse a block and hold every byte outside the SDUs to the layout rules
  function automatic string check_format(int leg, const ref byte unsigned image[], input int size,
                                         output sdu_t sdus[$]);
    string problem;
    byte unsigned expected[];
    int offset[$];
    int lcid[$];
    int length[$];
    bit payload[];
    if (leg == NR) problem = parse_nr(image, size, sdus);
    else problem = parse_lte(image, size, sdus);
    if (problem != "") return problem;
    foreach (sdus[i]) begin
      lcid.push_back(sdus[i].lcid);
      length.push_back(sdus[i].length);
    end
    problem = layout_block(leg, size, lcid, length, expected, offset);
    if (problem != "") return problem;
    payload = new[size];
    foreach (payload[i]) payload[i] = 0;
    foreach (sdus[i]) begin
      if (offset[i] != sdus[i].offset)
        return $sformatf("SDU %0d starts at byte %0d, the layout puts it at %0d", i, sdus[i].offset, offset[i]);
      for (int j = 0; j < sdus[i].length; j++) payload[sdus[i].offset + j] = 1;
    end
    for (int i = 0; i < size; i++) begin
      if (!payload[i] && image[i] != expected[i])
        return $sformatf("byte %0d is %02x, expected %02x (%0d SDUs)", i, image[i], expected[i], sdus.size());
    end
    return "";
  endfunction

  // Assemble a whole block from PDUs, for the scoreboard's own checks
  function automatic string build_block(int leg, int size, int lcid[$], ulmac_pdu pdus[$],
                                        output byte unsigned image[]);
    int length[$];
    int offset[$];
    string problem;
    foreach (pdus[i]) length.push_back(pdus[i].length);
    problem = layout_block(leg, size, lcid, length, image, offset);
    if (problem != "") return problem;
    foreach (pdus[i]) begin
      for (int j = 0; j < pdus[i].length; j++) image[offset[i] + j] = pdus[i].data[j];
    end
    return "";
  endfunction

endpackage
