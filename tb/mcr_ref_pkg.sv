// Lacerta-MCR reference model: expected punt message or egress beats of one header
package mcr_ref_pkg;

  localparam int LOCAL_VPORTS = 32;

  // Table numbers of the access window
  localparam int TABLE_GROUP    = 0;
  localparam int TABLE_NODE     = 1;
  localparam int TABLE_TEMPLATE = 2;
  localparam int TABLE_VPORT    = 3;
  localparam int TABLE_COUNTER  = 4;
  localparam int TABLE_CONFIG   = 5;

  // Configuration indices
  localparam int CONFIG_MAC_LOW  = 0;
  localparam int CONFIG_MAC_HIGH = 1;
  localparam int CONFIG_IPV4     = 2;
  localparam int CONFIG_CONTROL  = 3;
  localparam int CONFIG_FENCE    = 4;
  localparam int COUNTER_RUNT       = 8;
  localparam int COUNTER_MISS       = 9;
  localparam int COUNTER_EXCEPTION  = 10;
  localparam int COUNTER_IGMP       = 11;
  localparam int COUNTER_PUNT_DROP  = 12;
  localparam int COUNTER_LIST_ERROR = 13;
  localparam int COUNTER_INVALID    = 14;
  localparam int COUNTER_DECAP_DROP = 15;

  // Egress kinds
  localparam int KIND_LOCAL   = 0;
  localparam int KIND_REMOTE  = 1;
  localparam int KIND_RELEASE = 2;

  typedef struct packed {
    bit [511:0] data;
    bit [63:0]  keep;
    bit [56:0]  user;
  } beat_t;

  function automatic int table_width(int table_id);
    case (table_id)
      TABLE_GROUP:    return 64;
      TABLE_NODE:     return 256;
      TABLE_TEMPLATE: return 128;
      TABLE_VPORT:    return 32;
      TABLE_COUNTER:  return 64;
      default:        return 32;
    endcase
  endfunction

  function automatic int entry_key(int table_id, int index);
    return table_id * 4096 + index;
  endfunction

  // Tables as firmware wrote them, with per-entry overrides for the versions a frame may see
  class table_state;
    bit [63:0]  group_entry [1024];
    bit [255:0] node_entry [1024];
    bit [127:0] template_entry [256];
    bit [31:0]  vport_entry [LOCAL_VPORTS];
    bit [31:0]  config_entry [16];
    bit         known [int];
    bit [255:0] override [int];
    int         read_sequence [$];
    int         unknown_reads;
    int         last_unknown;

    function new();
      foreach (group_entry[i]) group_entry[i] = '0;
      foreach (node_entry[i]) node_entry[i] = '0;
      foreach (template_entry[i]) template_entry[i] = '0;
      foreach (vport_entry[i]) vport_entry[i] = '0;
      foreach (config_entry[i]) config_entry[i] = '0;
      unknown_reads = 0;
      last_unknown = 0;
    endfunction

    function bit [255:0] base_value(int table_id, int index);
      case (table_id)
        TABLE_GROUP:    return 256'(group_entry[index]);
        TABLE_NODE:     return node_entry[index];
        TABLE_TEMPLATE: return 256'(template_entry[index]);
        TABLE_VPORT:    return 256'(vport_entry[index]);
        default:        return 256'(config_entry[index]);
      endcase
    endfunction

    function bit [255:0] get(int table_id, int index);
      int key;
      key = entry_key(table_id, index);
      if (table_id == TABLE_GROUP || table_id == TABLE_NODE)
        read_sequence.push_back(key);
      if (!known.exists(key)) begin
        unknown_reads++;
        last_unknown = key;
      end
      if (override.exists(key))
        return override[key];
      return base_value(table_id, index);
    endfunction

    function void set(int table_id, int index, bit [255:0] value);
      known[entry_key(table_id, index)] = 1'b1;
      case (table_id)
        TABLE_GROUP:    group_entry[index] = value[63:0];
        TABLE_NODE:     node_entry[index] = value;
        TABLE_TEMPLATE: template_entry[index] = value[127:0];
        TABLE_VPORT:    vport_entry[index] = value[31:0];
        default:        config_entry[index] = value[31:0];
      endcase
    endfunction

    function void forget(int table_id, int index);
      known.delete(entry_key(table_id, index));
    endfunction
  endclass

  // Decap result
  class frame_info;
    bit [1023:0] header;
    bit [24:0]   tuser;
    int          code;
    bit          igmp;
    int          l2;
    int          offset;
    int          length;
    bit          length_found;
    bit          offset_found;
    bit [23:0]   vni;
    bit [31:0]   group;
    bit [7:0]    protocol;
    bit [15:0]   entropy;
    bit [55:0]   key;
    int          set_index;
  endclass

  class expectation;
    bit         punt;
    bit [63:0]  punt_beats [17];
    beat_t      beats [$];
    int         root;
    int         group_misses;
    int         list_errors;
    int         invalid_members;
    int         decap_drops;
    int         vport_drops [LOCAL_VPORTS];

    function new();
      punt = 0;
      root = -1;
      group_misses = 0;
      list_errors = 0;
      invalid_members = 0;
      decap_drops = 0;
      foreach (vport_drops[i]) vport_drops[i] = 0;
      foreach (punt_beats[i]) punt_beats[i] = '0;
    endfunction
  endclass

  function automatic bit [7:0] header_byte(bit [1023:0] header, int i);
    if (i < 0 || i > 127)
      return 8'h00;
    return header[8*i +: 8];
  endfunction

  function automatic bit [15:0] header_word(bit [1023:0] header, int i);
    return {header_byte(header, i), header_byte(header, i + 1)};
  endfunction

  function automatic int key_set(bit [55:0] key);
    bit [7:0] folded;
    folded = '0;
    for (int i = 0; i < 7; i++)
      folded ^= key[8*i +: 8];
    return int'(folded);
  endfunction

  // Decap: classification, offsets, key and entropy
  function automatic frame_info parse(bit [1023:0] header, bit [24:0] tuser);
    frame_info f;
    int ihl;
    int udp;
    int option_bytes;
    bit geneve;
    bit [15:0] port;
    bit [7:0] vihl;
    bit [31:0] lookup_group;

    f = new;
    f.header = header;
    f.tuser = tuser;
    f.code = 0;
    f.igmp = 0;
    f.offset = 0;
    f.length = 0;
    f.length_found = 0;
    f.offset_found = 0;
    f.vni = '0;
    f.group = '0;
    f.protocol = '0;
    f.entropy = '0;
    f.key = '0;
    f.set_index = 0;

    // Outer Ethernet and IPv4
    f.l2 = (header_word(header, 12) == 16'h8100) ? 18 : 14;
    if (header_word(header, f.l2 - 2) != 16'h0800) begin
      f.code = 1;
      return f;
    end
    vihl = header_byte(header, f.l2);
    if (vihl[7:4] != 4'd4 || vihl[3:0] < 4'd5) begin
      f.code = 2;
      return f;
    end
    ihl = 4 * int'(vihl[3:0]);
    f.length = f.l2 + int'(header_word(header, f.l2 + 2));
    f.length_found = 1;
    if (header_byte(header, f.l2 + 6) & 8'h20 || header_word(header, f.l2 + 6) & 16'h1fff) begin
      f.code = 3;
      return f;
    end
    if (header_byte(header, f.l2 + 9) != 8'd17) begin
      f.code = 4;
      return f;
    end

    // UDP and tunnel header
    udp = f.l2 + ihl;
    port = header_word(header, udp + 2);
    if (port == 16'd4789)
      geneve = 0;
    else if (port == 16'd6081)
      geneve = 1;
    else begin
      f.code = 5;
      return f;
    end
    option_bytes = 0;
    if (!geneve) begin
      if (!(header_byte(header, udp + 8) & 8'h08)) begin
        f.code = 6;
        return f;
      end
    end else begin
      if (header_byte(header, udp + 8) & 8'hc0 || header_word(header, udp + 10) != 16'h6558) begin
        f.code = 6;
        return f;
      end
      option_bytes = 4 * int'(header_byte(header, udp + 8) & 8'h3f);
    end
    f.vni = {header_byte(header, udp + 12), header_byte(header, udp + 13), header_byte(header, udp + 14)};
    f.offset = udp + 16 + option_bytes;
    f.offset_found = 1;
    if (f.offset > 64) begin
      f.code = 7;
      return f;
    end

    // Inner header
    if (header_word(header, f.offset + 12) != 16'h0800) begin
      f.code = 8;
      return f;
    end
    f.group = {header_word(header, f.offset + 30), header_word(header, f.offset + 32)};
    if (f.group[31:28] != 4'he) begin
      f.code = 9;
      return f;
    end
    if (f.length < f.offset + 34) begin
      f.code = 10;
      return f;
    end
    f.protocol = header_byte(header, f.offset + 23);
    f.igmp = (f.protocol == 8'd2);
    f.entropy = header_word(header, f.offset + 26) ^ header_word(header, f.offset + 28)
              ^ header_word(header, f.offset + 30) ^ header_word(header, f.offset + 32)
              ^ {8'h00, f.protocol};
    lookup_group = (f.group[31:8] == 24'he00000) ? 32'he0000000 : f.group;
    f.key = {f.vni, lookup_group};
    f.set_index = key_set(f.key);
    return f;
  endfunction

  // Punt message of a punted frame
  function automatic void punt_message(frame_info f, expectation e);
    bit [63:0] descriptor;
    descriptor = '0;
    descriptor[4:0] = 5'd17;
    descriptor[7:5] = (f.code != 0) ? 3'd2 : 3'd1;
    descriptor[15:8] = 8'(f.code);
    descriptor[31:16] = f.tuser[15:0];
    descriptor[39:32] = f.tuser[23:16];
    descriptor[40] = f.tuser[24];
    // The offset is reported only once the inner header lies within the header
    if (f.offset_found && !(f.code >= 1 && f.code <= 7))
      descriptor[47:41] = 7'(f.offset);
    if (f.length_found)
      descriptor[63:48] = 16'(f.length);
    e.punt = 1;
    e.punt_beats[0] = descriptor;
    for (int k = 1; k <= 16; k++)
      e.punt_beats[k] = f.header[64*(k-1) +: 64];
  endfunction

  function automatic bit [56:0] egress_user(bit [15:0] handle, int destination, int kind, int offset, bit final_beat, bit [11:0] tag);
    bit [56:0] user;
    user = '0;
    user[15:0] = handle;
    user[25:16] = 10'(destination);
    user[27:26] = 2'(kind);
    user[43:28] = 16'(offset);
    user[44] = final_beat;
    user[56:45] = tag;
    return user;
  endfunction

  function automatic beat_t release_beat(bit [15:0] handle);
    beat_t beat;
    beat.data = '0;
    beat.keep = '0;
    beat.user = egress_user(handle, 0, KIND_RELEASE, 0, 1'b1, 12'h000);
    return beat;
  endfunction

  function automatic bit [15:0] ipv4_checksum(bit [7:0] bytes [64]);
    bit [31:0] sum;
    sum = '0;
    for (int i = 14; i < 34; i += 2)
      if (i != 24)
        sum += {bytes[i], bytes[i+1]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // New outer header of a remote copy
  function automatic bit [511:0] remote_header(frame_info f, bit [127:0] template_value, bit [47:0] source_mac, bit [31:0] source_ipv4);
    bit [7:0] bytes [64];
    bit [511:0] data;
    bit [15:0] checksum;
    bit [15:0] total;
    bit [15:0] udp_length;
    bit [15:0] source_port;
    bit [23:0] vni;
    int inner_length;

    foreach (bytes[i]) bytes[i] = 8'h00;
    inner_length = f.length - f.offset;
    total = 16'(inner_length + 36);
    udp_length = 16'(inner_length + 16);
    source_port = 16'hc000 | {2'b00, f.entropy[13:0]};
    vni = template_value[103:80];

    for (int i = 0; i < 6; i++) begin
      bytes[i] = template_value[8*(5-i) +: 8];
      bytes[6+i] = source_mac[8*(5-i) +: 8];
    end
    bytes[12] = 8'h08;
    bytes[13] = 8'h00;
    bytes[14] = 8'h45;
    bytes[15] = 8'h00;
    bytes[16] = total[15:8];
    bytes[17] = total[7:0];
    bytes[20] = 8'h40;
    bytes[22] = 8'd64;
    bytes[23] = 8'd17;
    for (int i = 0; i < 4; i++) begin
      bytes[26+i] = source_ipv4[8*(3-i) +: 8];
      bytes[30+i] = template_value[48 + 8*(3-i) +: 8];
    end
    checksum = ipv4_checksum(bytes);
    bytes[24] = checksum[15:8];
    bytes[25] = checksum[7:0];
    bytes[34] = source_port[15:8];
    bytes[35] = source_port[7:0];
    if (template_value[104]) begin
      bytes[36] = 8'h17;
      bytes[37] = 8'hc1;
    end else begin
      bytes[36] = 8'h12;
      bytes[37] = 8'hb5;
    end
    bytes[38] = udp_length[15:8];
    bytes[39] = udp_length[7:0];
    if (template_value[104]) begin
      bytes[44] = 8'h65;
      bytes[45] = 8'h58;
    end else begin
      bytes[42] = 8'h08;
    end
    bytes[46] = vni[23:16];
    bytes[47] = vni[15:8];
    bytes[48] = vni[7:0];

    data = '0;
    for (int i = 0; i < 64; i++)
      data[8*i +: 8] = bytes[i];
    return data;
  endfunction

  // Egress beats of a forwarded or dropped frame under one version of the tables
  function automatic expectation forward(frame_info f, table_state t);
    expectation e;
    bit [15:0] handle;
    bit tunnel;
    int source;
    bit hit;
    int node;
    int previous_base;
    int inner_length;
    int kept;
    bit any_copy;
    bit [47:0] source_mac;
    bit [31:0] source_ipv4;
    bit [255:0] entry;
    bit template_pruned_last;

    e = new;
    handle = f.tuser[15:0];
    source = int'(f.tuser[23:16]);
    tunnel = f.tuser[24];

    // Decap drop
    if (!t.get(TABLE_CONFIG, CONFIG_CONTROL)[0] || (!tunnel && source >= LOCAL_VPORTS)) begin
      e.decap_drops = 1;
      e.beats.push_back(release_beat(handle));
      return e;
    end

    // Group lookup, lowest matching way
    hit = 0;
    for (int way = 0; way < 4; way++) begin
      entry = t.get(TABLE_GROUP, way * 256 + f.set_index);
      if (!hit && entry[0] && entry[48:1] == f.key[55:8]) begin
        hit = 1;
        e.root = int'(entry[58:49]);
      end
    end
    if (!hit) begin
      e.group_misses = 1;
      e.beats.push_back(release_beat(handle));
      return e;
    end

    source_mac = {t.get(TABLE_CONFIG, CONFIG_MAC_HIGH)[15:0], t.get(TABLE_CONFIG, CONFIG_MAC_LOW)[31:0]};
    source_ipv4 = t.get(TABLE_CONFIG, CONFIG_IPV4)[31:0];
    inner_length = f.length - f.offset;
    kept = (inner_length < 64) ? inner_length : 64;

    // Walk
    node = e.root;
    previous_base = -1;
    any_copy = 0;
    for (int hop = 0; hop < 16; hop++) begin
      bit [255:0] word;
      int base;
      bit remote;
      bit last;
      int copies;

      word = t.get(TABLE_NODE, node);
      base = int'(word[233:224]);
      remote = (base >= 512);

      // Split horizon ends a tunnel walk at its first remote node
      if (tunnel && remote)
        break;

      // List order
      if ((previous_base >= 0 && base < previous_base + 224) || (!remote && base + 223 >= 512)) begin
        e.list_errors++;
        break;
      end

      // Prune and copy in ascending member order
      copies = 0;
      template_pruned_last = 0;
      for (int i = 0; i < 224; i++) begin
        int id;
        if (!word[i])
          continue;
        id = base + i;
        if (!tunnel && id == source)
          continue;
        if (id < LOCAL_VPORTS) begin
          bit [31:0] attributes;
          attributes = t.get(TABLE_VPORT, id);
          if (!attributes[0] || int'(attributes[16:1]) < inner_length) begin
            e.vport_drops[id]++;
            continue;
          end
          begin
            beat_t beat;
            beat.data = f.header[8*f.offset +: 512];
            beat.keep = (kept == 64) ? '1 : ((64'd1 << kept) - 64'd1);
            beat.user = egress_user(handle, id, KIND_LOCAL, f.offset + kept, 1'b0, attributes[28:17]);
            e.beats.push_back(beat);
          end
          copies++;
        end else if (id >= 512 && id <= 767) begin
          bit [127:0] template_value;
          template_value = t.get(TABLE_TEMPLATE, id - 512);
          if (!template_value[105]) begin
            e.invalid_members++;
            template_pruned_last = 1;
            continue;
          end
          template_pruned_last = 0;
          begin
            beat_t beat;
            beat.data = remote_header(f, template_value, source_mac, source_ipv4);
            beat.keep = {14'd0, {50{1'b1}}};
            beat.user = egress_user(handle, id, KIND_REMOTE, f.offset, 1'b0, 12'h000);
            e.beats.push_back(beat);
          end
          copies++;
        end else begin
          e.invalid_members++;
        end
      end
      if (copies > 0)
        any_copy = 1;

      // The template is read only when the copy is built, so a final node whose last
      // remaining member has an invalid template ends in a release beat
      last = word[244] || (tunnel && word[245]);
      if (last) begin
        if (copies > 0 && !template_pruned_last) begin
          e.beats[e.beats.size() - 1].user[44] = 1'b1;
          return e;
        end
        break;
      end
      previous_base = base;
      node = int'(word[243:234]);
    end

    e.beats.push_back(release_beat(handle));
    return e;
  endfunction

  // Expected outcome of one accepted header
  function automatic expectation expect_frame(frame_info f, table_state t);
    expectation e;
    if (f.code != 0 || f.igmp) begin
      e = new;
      punt_message(f, e);
      return e;
    end
    return forward(f, t);
  endfunction

  // Beat comparison: structure decides which versions stay possible, content is checked per beat
  function automatic bit beat_structure_equal(beat_t expected, beat_t seen);
    bit [56:0] mask;
    mask = '1;
    mask[56:45] = '0;
    return expected.keep == seen.keep && (expected.user & mask) == (seen.user & mask);
  endfunction

  function automatic bit beat_content_equal(beat_t expected, beat_t seen);
    bit [511:0] mask;
    for (int i = 0; i < 64; i++)
      mask[8*i +: 8] = {8{expected.keep[i]}};
    if (expected.user[27:26] == 2'(KIND_RELEASE))
      mask = '1;
    return (expected.data & mask) == (seen.data & mask) && expected.user[56:45] == seen.user[56:45];
  endfunction

endpackage
