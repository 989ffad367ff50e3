// Dibble-ULMAC scoreboard

package ulmac_scoreboard_pkg;
  import ulmac_tb_pkg::*;

  typedef struct {
    int channel;
    int index;
    int offset;
  } claim_t;

  // counter expected within a range, possibly restarted by a reset of either domain
  typedef struct {
    longint low;
    longint high;
    longint core_low;
    longint core_high;
    longint register_low;
    longint register_high;
    bit core_restart;
    bit register_restart;
  } counter_t;

  // stored PDUs of one channel, in PDCP order
  class ulmac_pdu_list;
    ulmac_pdu items[$];
  endclass

  // one transport block as seen on an output
  class ulmac_block;
    int leg;
    int size;
    int harq;
    int slot;
    longint grant_cycle;
    longint first_cycle = -1;
    longint last_cycle = -1;
    int words;
    int expected_words;
    int bubbles;
    byte unsigned image[];
    byte unsigned head[];
    longint word_cycle[];
    int meaningful_words;
    claim_t claims[$];
    longint room_low_from[CHANNELS];
  endclass

  class ulmac_scoreboard;
    longint cycle;
    int errors;
    int caught;
    bit expect_errors;

    // channel configuration as written
    bit enabled[CHANNELS];
    bit allowed[2][CHANNELS];
    int priority_level[CHANNELS];
    int primary[CHANNELS];
    int lcid[2][CHANNELS];
    int old_lcid[2][CHANNELS];
    longint old_lcid_until[CHANNELS];
    longint settled_from[CHANNELS];
    longint uncertain_until[CHANNELS];
    bit shared[CHANNELS];

    // stored PDUs in PDCP order
    ulmac_pdu_list pdus[CHANNELS];
    int taken[2][CHANNELS];
    int serial[CHANNELS];

    // exact prediction while the store is stable
    bit predict[2];
    bit bucket_positive[2][CHANNELS];

    // counters
    counter_t drops;
    counter_t grant_errors[2];
    counter_t blocks[2];
    longint sdu_count[2][CHANNELS];

    function new();
      for (int c = 0; c < CHANNELS; c++) begin
        pdus[c] = new;
        taken[NR][c] = -1;
        taken[LTE][c] = -1;
        lcid[NR][c] = -1;
        lcid[LTE][c] = -1;
        old_lcid[NR][c] = -1;
        old_lcid[LTE][c] = -1;
      end
    endfunction

    function void error(string text);
      if (expect_errors) begin
        caught++;
        return;
      end
      errors++;
      fail(text);
    endfunction

    // counters
    function void count(ref counter_t counter, input int low, input int high);
      counter.low += low;
      counter.high += high;
      counter.core_low += low;
      counter.core_high += high;
      counter.register_low += low;
      counter.register_high += high;
    endfunction

    function void counter_may_restart(ref counter_t counter, input bit core);
      if (core) begin
        counter.core_restart = 1;
        counter.core_low = 0;
        counter.core_high = 0;
      end else begin
        counter.register_restart = 1;
        counter.register_low = 0;
        counter.register_high = 0;
      end
    endfunction

    function bit in_range(longint low, longint high, longint value, longint modulus);
      for (longint v = low; v <= high; v++) if (v % modulus == value) return 1;
      return 0;
    endfunction

    // Compare a counter read at a quiet time and take its value as the new reference
    function void check_counter(ref counter_t counter, input longint value, input longint modulus, input string name);
      bit match = in_range(counter.low, counter.high, value, modulus);
      if (counter.core_restart) match |= in_range(counter.core_low, counter.core_high, value, modulus);
      if (counter.register_restart) match |= in_range(counter.register_low, counter.register_high, value, modulus);
      if (!match)
        error($sformatf("%s reads %0d, expected %0d to %0d, or since the last core reset %0d to %0d, or since the last register reset %0d to %0d",
                        name, value, counter.low, counter.high, counter.core_restart ? counter.core_low : -1,
                        counter.core_restart ? counter.core_high : -1, counter.register_restart ? counter.register_low : -1,
                        counter.register_restart ? counter.register_high : -1));
      counter.low = value;
      counter.high = value;
      counter.core_low = value;
      counter.core_high = value;
      counter.register_low = value;
      counter.register_high = value;
      counter.core_restart = 0;
      counter.register_restart = 0;
    endfunction

    // configuration
    function void ctrl_write_started(int channel, int value);
      bit enable = value & CTRL_ENABLE;
      uncertain_until[channel] = 64'h7FFF_FFFF_FFFF;
      settled_from[channel] = 64'h7FFF_FFFF_FFFF;
      if (enabled[channel] && !enable) discard(channel);
      if (enable) enabled[channel] = 1;
    endfunction

    function void ctrl_write_done(int channel, int value, bit okay);
      if (okay) begin
        enabled[channel] = value & CTRL_ENABLE;
        allowed[NR][channel] = (value & CTRL_NR) != 0;
        allowed[LTE][channel] = (value & CTRL_LTE) != 0;
        primary[channel] = (value & CTRL_PRIMARY_LTE) ? LTE : NR;
        priority_level[channel] = (value >> 4) & 15;
        if (allowed[NR][channel] && allowed[LTE][channel]) shared[channel] = 1;
      end
      uncertain_until[channel] = cycle + 8;
      settled_from[channel] = cycle + 8;
    endfunction

    function void lcid_written(int channel, int value);
      old_lcid_until[channel] = cycle + 2;
      old_lcid[NR][channel] = lcid[NR][channel];
      old_lcid[LTE][channel] = lcid[LTE][channel];
      lcid[NR][channel] = value & 'h3F;
      lcid[LTE][channel] = (value >> 8) & 'h1F;
    endfunction

    // Unowned PDUs of a disabled channel may or may not still be sent
    function void discard(int channel);
      foreach (pdus[channel].items[i]) begin
        ulmac_pdu pdu = pdus[channel].items[i];
        if (pdu.owner < 0 && !pdu.lost) pdu.may_drop = 1;
      end
    endfunction

    function void register_reset_started();
      for (int c = 0; c < CHANNELS; c++) begin
        discard(c);
        enabled[c] = 0;
        allowed[NR][c] = 0;
        allowed[LTE][c] = 0;
        priority_level[c] = 0;
        primary[c] = NR;
        old_lcid[NR][c] = lcid[NR][c];
        old_lcid[LTE][c] = lcid[LTE][c];
        old_lcid_until[c] = 64'h7FFF_FFFF_FFFF;
        lcid[NR][c] = 0;
        lcid[LTE][c] = 0;
        uncertain_until[c] = 64'h7FFF_FFFF_FFFF;
        settled_from[c] = 64'h7FFF_FFFF_FFFF;
      end
    endfunction

    function void register_reset_done();
      for (int c = 0; c < CHANNELS; c++) begin
        old_lcid_until[c] = cycle + 16;
        uncertain_until[c] = cycle + 16;
        settled_from[c] = cycle + 16;
      end
    endfunction

    // Every stored PDU that no leg has sent is gone after a core reset
    function void core_reset_started();
      for (int c = 0; c < CHANNELS; c++) begin
        foreach (pdus[c].items[i]) begin
          ulmac_pdu pdu = pdus[c].items[i];
          if (pdu.owner < 0) pdu.lost = 1;
        end
        settled_from[c] = 64'h7FFF_FFFF_FFFF;
      end
    endfunction

    function void core_reset_done();
      for (int c = 0; c < CHANNELS; c++) settled_from[c] = cycle + 16;
    endfunction

    // PDU input
    // A PDU outside the room rule's condition has no visibility bound, since the input may have held it
    function void pdu_framed(int channel, byte unsigned data[$], longint first_cycle, longint last_cycle, bit bounded);
      ulmac_pdu pdu;
      bit uncertain;
      if (channel >= CHANNELS || data.size() > MAX_PDU_BYTES) begin
        count(drops, 1, 1);
        return;
      end
      uncertain = first_cycle <= uncertain_until[channel];
      if (!uncertain && !enabled[channel]) begin
        count(drops, 1, 1);
        return;
      end
      pdu = new;
      pdu.channel = channel;
      pdu.serial = serial[channel]++;
      pdu.length = data.size();
      pdu.data = new[data.size()];
      foreach (data[i]) pdu.data[i] = data[i];
      pdu.first_cycle = first_cycle;
      pdu.last_cycle = last_cycle;
      pdu.visible_cycle = bounded ? last_cycle + VISIBLE_CYCLES : 64'h7FFF_FFFF_FFFF;
      pdu.may_drop = uncertain;
      if (uncertain) count(drops, 0, 1);
      begin
        ulmac_pdu_list list = pdus[channel];
        list.items.push_back(pdu);
      end
    endfunction

    function void fragment_dropped();
      count(drops, 1, 1);
    endfunction

    function void grant_refused(int leg);
      count(grant_errors[leg], 1, 1);
    endfunction

    // SDU matching
    function bit same_bytes(ulmac_pdu pdu, const ref byte unsigned image[], input sdu_t sdu);
      if (pdu.length != sdu.length || pdu.data.size() != sdu.length) return 0;
      for (int i = 0; i < sdu.length; i++) begin
        if (pdu.data[i] != image[sdu.offset + i]) return 0;
      end
      return 1;
    endfunction

    // Index of the PDU that an SDU of a leg must be, or -1 with the reason
    function int find_pdu(int leg, int channel, const ref byte unsigned image[], input sdu_t sdu,
                          output string reason);
      for (int i = taken[leg][channel] + 1; i < pdus[channel].items.size(); i++) begin
        ulmac_pdu pdu = pdus[channel].items[i];
        if (pdu.owner >= 0 || pdu.lost) continue;
        if (same_bytes(pdu, image, sdu)) return i;
        if (!shared[channel] && !pdu.may_drop) begin
          reason = $sformatf("the next PDU of channel %0d is serial %0d of %0d bytes", channel, pdu.serial, pdu.length);
          return -1;
        end
      end
      reason = $sformatf("no PDU of channel %0d that may still be sent matches", channel);
      foreach (pdus[channel].items[i]) begin
        if (pdus[channel].items[i].lost && same_bytes(pdus[channel].items[i], image, sdu))
          reason = $sformatf("it is serial %0d of channel %0d, stored before a core reset", pdus[channel].items[i].serial, channel);
        else if (pdus[channel].items[i].owner >= 0 && pdus[channel].items[i].data.size() == 0 && pdus[channel].items[i].length == sdu.length
                 && i <= taken[pdus[channel].items[i].owner][channel])
          reason = {reason, $sformatf(", serial %0d of that length was sent already by %s", pdus[channel].items[i].serial,
                                      leg_name(pdus[channel].items[i].owner))};
      end
      return -1;
    endfunction

    function void claim(int leg, int channel, int index);
      int other = 1 - leg;
      for (int j = taken[leg][channel] + 1; j < index; j++) begin
        ulmac_pdu skipped = pdus[channel].items[j];
        if (skipped.owner >= 0 || skipped.lost || skipped.may_drop) continue;
        if (j <= taken[other][channel])
          error($sformatf("%s skipped serial %0d of channel %0d, which %s has passed as well", leg_name(leg),
                          skipped.serial, channel, leg_name(other)));
      end
      begin
        ulmac_pdu pdu = pdus[channel].items[index];
        pdu.owner = leg;
        pdu.data.delete();
      end
      taken[leg][channel] = index;
      sdu_count[leg][channel]++;
    endfunction

    // Channel of an SDU and its PDU, trying every channel that uses the LCID
    function bit match_sdu(int leg, const ref byte unsigned image[], input sdu_t sdu, input longint grant_cycle,
                           output claim_t found);
      string reason = "";
      string first_reason = "";
      int candidates = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          int index;
          if ((pass == 0 ? lcid[leg][c] : old_lcid[leg][c]) != sdu.lcid) continue;
          if (pass == 1 && grant_cycle > old_lcid_until[c]) continue;
          candidates++;
          index = find_pdu(leg, c, image, sdu, reason);
          if (index >= 0) begin
            claim(leg, c, index);
            found.channel = c;
            found.index = index;
            return 1;
          end
          if (first_reason == "") first_reason = reason;
        end
      end
      if (candidates == 0)
        error($sformatf("%s SDU of %0d bytes has LCID %0d, which no channel uses", leg_name(leg), sdu.length, sdu.lcid));
      else
        error($sformatf("%s SDU of %0d bytes with LCID %0d is not the PDU it should be: %s", leg_name(leg), sdu.length,
                        sdu.lcid, first_reason));
      return 0;
    endfunction

    // Channels that a leg may serve, in LCP order
    function void lcp_order(int leg, output int order[$]);
      int key[$];
      order.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        int k;
        if (!enabled[c] || !allowed[leg][c] || shared[c]) continue;
        k = (bucket_positive[leg][c] ? 0 : 256) + 16 * priority_level[c] + c;
        order.push_back(c);
        key.push_back(k);
        for (int i = order.size() - 1; i > 0 && key[i - 1] > key[i]; i--) begin
          int t = key[i];
          key[i] = key[i - 1];
          key[i - 1] = t;
          t = order[i];
          order[i] = order[i - 1];
          order[i - 1] = t;
        end
      end
    endfunction

    // SDUs that a block must take when nothing changes while it is planned
    function void predict_block(int leg, int size, output claim_t expected[$]);
      int order[$];
      int used = 0;
      int sdus = 0;
      expected.delete();
      lcp_order(leg, order);
      foreach (order[k]) begin
        int c = order[k];
        for (int i = taken[leg][c] + 1; i < pdus[c].items.size(); i++) begin
          claim_t next;
          ulmac_pdu pdu = pdus[c].items[i];
          if (pdu.owner >= 0 || pdu.lost || pdu.may_drop) continue;
          if (!sdu_fits(leg, size, used, sdus, pdu.length)) break;
          next.channel = c;
          next.index = i;
          expected.push_back(next);
          used += sdu_cost(leg, pdu.length);
          sdus++;
          if (leg == LTE && sdus == LTE_MAX_SDUS) return;
        end
      end
    endfunction

    function string claims_text(claim_t list[$]);
      string text = "";
      foreach (list[i]) text = {text, $sformatf(" %0d:%0d(%0d)", list[i].channel,
                                                pdus[list[i].channel].items[list[i].index].serial,
                                                pdus[list[i].channel].items[list[i].index].length)};
      return text == "" ? " none" : text;
    endfunction

    // Closing rule: no channel that the leg may serve has a next PDU that fits
    function void check_closure(int leg, int size, int used, int sdus, longint grant_cycle);
      if (leg == LTE && sdus >= LTE_MAX_SDUS) return;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!enabled[c] || !allowed[leg][c] || shared[c] || settled_from[c] > grant_cycle) continue;
        for (int i = taken[leg][c] + 1; i < pdus[c].items.size(); i++) begin
          ulmac_pdu pdu = pdus[c].items[i];
          if (pdu.owner >= 0 || pdu.lost) continue;
          if (pdu.may_drop || pdu.visible_cycle > grant_cycle) break;
          if (sdu_fits(leg, size, used, sdus, pdu.length))
            error($sformatf("%s block of %0d bytes closed with %0d SDUs, but serial %0d of channel %0d (%0d bytes) fits, leaving %0d bytes",
                            leg_name(leg), size, sdus, pdu.serial, c, pdu.length,
                            size - used - pdu.length - (leg == NR ? nr_subheader_bytes(pdu.length) : 1)));
          break;
        end
      end
    endfunction

    // Check one complete block and give the words that hold a header or SDU byte
    function void check_block(int leg, longint grant_cycle, int size, const ref byte unsigned image[],
                              output int meaningful_words, output claim_t claims[$]);
      sdu_t sdus[$];
      string problem;
      claim_t expected[$];
      int used = 0;
      meaningful_words = 0;
      claims.delete();
      if (predict[leg]) predict_block(leg, size, expected);
      problem = check_format(leg, image, size, sdus);
      if (problem != "") begin
        error($sformatf("%s block of %0d bytes granted at cycle %0d: %s", leg_name(leg), size, grant_cycle, problem));
        return;
      end
      if (leg == LTE && sdus.size() > LTE_MAX_SDUS)
        error($sformatf("LTE block of %0d bytes holds %0d SDUs", size, sdus.size()));
      if (sdus.size() > 0) meaningful_words = (sdus[$].offset + sdus[$].length + 31) / 32;
      foreach (sdus[i]) begin
        claim_t found;
        if (match_sdu(leg, image, sdus[i], grant_cycle, found)) begin
          found.offset = sdus[i].offset;
          claims.push_back(found);
          if (!enabled[found.channel] && settled_from[found.channel] < grant_cycle)
            error($sformatf("%s block granted at cycle %0d took serial %0d of channel %0d, disabled before the grant",
                            leg_name(leg), grant_cycle, pdus[found.channel].items[found.index].serial, found.channel));
          if (!allowed[leg][found.channel] && settled_from[found.channel] < grant_cycle && enabled[found.channel])
            error($sformatf("%s block took serial %0d of channel %0d, which the leg may not serve", leg_name(leg),
                            pdus[found.channel].items[found.index].serial, found.channel));
        end
        used += sdu_cost(leg, sdus[i].length);
      end
      check_closure(leg, size, used, sdus.size(), grant_cycle);
      if (predict[leg]) begin
        bit same = expected.size() == claims.size();
        foreach (claims[i]) begin
          if (same && (claims[i].channel != expected[i].channel || claims[i].index != expected[i].index)) same = 0;
        end
        if (!same)
          error($sformatf("%s block of %0d bytes took%s, LCP order gives%s", leg_name(leg), size, claims_text(claims),
                          claims_text(expected)));
      end
    endfunction

    // Stored PDUs that no leg has sent, or -1 while some may have been discarded
    function int unsent_pdus(int channel);
      int total = 0;
      foreach (pdus[channel].items[i]) begin
        ulmac_pdu pdu = pdus[channel].items[i];
        if (pdu.owner >= 0 || pdu.lost) continue;
        if (pdu.may_drop) return -1;
        total++;
      end
      return total;
    endfunction

    function int backlog_bytes(int channel);
      int total = 0;
      foreach (pdus[channel].items[i]) begin
        ulmac_pdu pdu = pdus[channel].items[i];
        if (pdu.owner >= 0 || pdu.lost) continue;
        if (pdu.may_drop) return -1;
        total += pdu.length;
      end
      return total;
    endfunction

    // Most bytes that a channel can hold unowned just before its PDU at index is taken, at a cycle before the bound
    // PDUs are owned in PDCP order, so every earlier PDU is owned by then, and a PDU counts once its last beat is in.
    function int backlog_before(int channel, int index, longint bound);
      int total = 0;
      for (int i = index; i < pdus[channel].items.size(); i++) begin
        ulmac_pdu pdu = pdus[channel].items[i];
        if (pdu.lost || pdu.last_cycle >= bound) continue;
        total += pdu.length;
      end
      return total;
    endfunction

    // Every stored PDU that may not be dropped has been sent
    function void check_all_sent();
      int missing = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        foreach (pdus[c].items[i]) begin
          ulmac_pdu pdu = pdus[c].items[i];
          if (pdu.owner >= 0 || pdu.lost || pdu.may_drop) continue;
          missing++;
          if (missing <= 5)
            error($sformatf("serial %0d of channel %0d (%0d bytes) was never sent", pdu.serial, c, pdu.length));
        end
      end
      if (missing > 5) error($sformatf("%0d stored PDUs were never sent", missing));
    endfunction

    // Forget sent and dropped PDUs once nothing can refer to them
    function void settle();
      for (int c = 0; c < CHANNELS; c++) begin
        foreach (pdus[c].items[i]) begin
          ulmac_pdu pdu = pdus[c].items[i];
          if (pdu.owner < 0 && !pdu.lost) pdu.lost = pdu.may_drop;
        end
      end
    endfunction
  endclass

endpackage
