package itp_page_memory;

  timeunit 1ns;
  timeprecision 1ps;

  class page_memory;
    bit [63:0]       qwords [longint unsigned];   // keyed by PA[51:3]
    bit [39:0]       next_table;
    int unsigned     version;

    function new();
      next_table = 40'h0_0010_0000;
      version = 0;
    endfunction

    // ACCESS
    function bit [63:0] read_pte(bit [51:0] pa);
      longint unsigned key = longint'(pa >> 3);
      if (qwords.exists(key))
        return qwords[key];
      return 64'b0;
    endfunction

    function void write_pte(bit [51:0] pa, bit [63:0] value);
      qwords[longint'(pa >> 3)] = value;
      version++;
    endfunction

    function bit [511:0] read_line(bit [45:0] line);
      bit [511:0] data;
      for (int k = 0; k < 8; k++)
        data[64*k +: 64] = read_pte({line, 6'b0} + 52'(8 * k));
      return data;
    endfunction

    function bit [55:0] line_payload(bit [45:0] line);
      bit [55:0] payload;
      for (int k = 0; k < 8; k++)
        payload[7*k +: 7] = read_pte({line, 6'b0} + 52'(8 * k)) >> 52;
      return payload;
    endfunction

    // Only bits 58:52 of each PTE change, as the L2 does for a merge.
    function void merge(bit [45:0] line, bit [55:0] payload);
      for (int k = 0; k < 8; k++) begin
        bit [51:0] pa = {line, 6'b0} + 52'(8 * k);
        bit [63:0] pte = read_pte(pa);
        pte[58:52] = payload[7*k +: 7];
        qwords[longint'(pa >> 3)] = pte;
      end
    endfunction

    // TABLE LAYOUT
    static function bit [8:0] index(bit [44:0] vpn, int level);
      return vpn[9*(level-1) +: 9];
    endfunction

    static function bit [51:0] entry_pa(bit [39:0] table_ppn, bit [44:0] vpn, int level);
      return {table_ppn, 12'b0} + 52'(8 * index(vpn, level));
    endfunction

    function bit [39:0] alloc_table();
      bit [39:0] ppn = next_table;
      next_table++;
      return ppn;
    endfunction

    // Pointer entries get P, RW, US and A; tests change them afterwards.
    function bit [39:0] table_at(bit [39:0] root, bit [44:0] vpn, int level);
      bit [39:0] table_ppn = root;
      for (int l = 5; l > level; l--) begin
        bit [51:0] pa = entry_pa(table_ppn, vpn, l);
        bit [63:0] pte = read_pte(pa);
        if (!pte[0] || pte[7]) begin
          bit [39:0] next = alloc_table();
          pte = 64'h27;
          pte[51:12] = next;
          write_pte(pa, pte);
        end
        table_ppn = pte[51:12];
      end
      return table_ppn;
    endfunction

    // Address of the entry at a level, building the tables above it.
    function bit [51:0] entry_of(bit [39:0] root, bit [44:0] vpn, int level);
      return entry_pa(table_at(root, vpn, level), vpn, level);
    endfunction

    // flags holds every PTE bit but the address, and PS is added for large leaves. Bits 58:52
    // keep what the line holds, so mapping a page never disturbs the payload of its line.
    function void map_page(bit [39:0] root, bit [44:0] vpn, int level, bit [39:0] ppn, bit [63:0] flags);
      bit [51:0] pa = entry_of(root, vpn, level);
      bit [63:0] pte = flags;
      pte[51:12] = ppn;
      pte[58:52] = read_pte(pa) >> 52;
      if (level > 1)
        pte[7] = 1'b1;
      write_pte(pa, pte);
    endfunction

    function void set_entry(bit [39:0] root, bit [44:0] vpn, int level, bit [63:0] value);
      write_pte(entry_of(root, vpn, level), value);
    endfunction

    function bit [63:0] get_entry(bit [39:0] root, bit [44:0] vpn, int level);
      return read_pte(entry_of(root, vpn, level));
    endfunction

    // Leaf line of a 4 KB page whose tables exist.
    function bit [45:0] leaf_line(bit [39:0] root, bit [44:0] vpn);
      bit [51:0] pa = entry_of(root, vpn, 1);
      return pa[51:6];
    endfunction

    // Payload bits 58:52 of every PTE of a leaf line, as a 56-bit payload.
    function void set_payload(bit [39:0] root, bit [44:0] vpn, bit [55:0] payload);
      merge(leaf_line(root, vpn), payload);
      version++;
    endfunction
  endclass

endpackage
