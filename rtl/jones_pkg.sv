// Product table and lane schedule shared by the Jones unit's modules.
package jones_pkg;

  localparam int PRODUCTS  = 40;
  localparam int TARGETS   = 9;
  localparam int OPERANDS  = 28;
  localparam int MAX_LANES = 8;
  localparam int MAX_SLOTS = 20;
  localparam int SUM_W     = 37;  // widest sum, P and detM
  localparam logic [5:0] NO_PRODUCT = 6'h3F;

  // OPERANDS
  // Record r holds codes 2r and 2r + 1 (re, im), so a, c, b, d in record order
  localparam int A_RE  = 0;
  localparam int A_IM  = 1;
  localparam int C_RE  = 2;
  localparam int C_IM  = 3;
  localparam int B_RE  = 4;
  localparam int B_IM  = 5;
  localparam int D_RE  = 6;
  localparam int D_IM  = 7;
  localparam int PREV  = 8;   // the same part of the previous point
  localparam int NEXT  = 16;  // the next point, straight from the read data
  localparam int DN_RE = 24;
  localparam int DN_IM = 25;
  localparam int DP_RE = 26;  // normalized determinant of the previous point
  localparam int DP_IM = 27;

  // TARGETS
  localparam int DET_RE   = 0;
  localparam int DET_IM   = 1;
  localparam int TRACE    = 2;
  localparam int TRM_RE   = 3;
  localparam int TRM_IM   = 4;
  localparam int PHASE_RE = 5;
  localparam int PHASE_IM = 6;
  localparam int DETM_RE  = 7;
  localparam int DETM_IM  = 8;

  typedef struct packed {
    logic       negative;
    logic [3:0] target;
    logic [4:0] x;
    logic [4:0] y;
  } product_t;

  typedef logic [MAX_SLOTS-1:0][MAX_LANES-1:0][5:0] schedule_t;
  typedef logic [MAX_SLOTS-1:0] slot_mask_t;

  localparam product_t PRODUCT [PRODUCTS] = '{
    // D = a d - b c of the next point, from the read data
    '{1'b0, 4'(DET_RE), 5'(NEXT + A_RE), 5'(NEXT + D_RE)},
    '{1'b1, 4'(DET_RE), 5'(NEXT + A_IM), 5'(NEXT + D_IM)},
    '{1'b1, 4'(DET_RE), 5'(NEXT + B_RE), 5'(NEXT + C_RE)},
    '{1'b0, 4'(DET_RE), 5'(NEXT + B_IM), 5'(NEXT + C_IM)},
    '{1'b0, 4'(DET_IM), 5'(NEXT + A_RE), 5'(NEXT + D_IM)},
    '{1'b0, 4'(DET_IM), 5'(NEXT + A_IM), 5'(NEXT + D_RE)},
    '{1'b1, 4'(DET_IM), 5'(NEXT + B_RE), 5'(NEXT + C_IM)},
    '{1'b1, 4'(DET_IM), 5'(NEXT + B_IM), 5'(NEXT + C_RE)},
    // T, squares of every part
    '{1'b0, 4'(TRACE), 5'(A_RE), 5'(A_RE)},
    '{1'b0, 4'(TRACE), 5'(A_IM), 5'(A_IM)},
    '{1'b0, 4'(TRACE), 5'(C_RE), 5'(C_RE)},
    '{1'b0, 4'(TRACE), 5'(C_IM), 5'(C_IM)},
    '{1'b0, 4'(TRACE), 5'(B_RE), 5'(B_RE)},
    '{1'b0, 4'(TRACE), 5'(B_IM), 5'(B_IM)},
    '{1'b0, 4'(TRACE), 5'(D_RE), 5'(D_RE)},
    '{1'b0, 4'(TRACE), 5'(D_IM), 5'(D_IM)},
    // trM = a d' - b c' - c b' + d a'
    '{1'b0, 4'(TRM_RE), 5'(A_RE), 5'(PREV + D_RE)},
    '{1'b1, 4'(TRM_RE), 5'(A_IM), 5'(PREV + D_IM)},
    '{1'b1, 4'(TRM_RE), 5'(B_RE), 5'(PREV + C_RE)},
    '{1'b0, 4'(TRM_RE), 5'(B_IM), 5'(PREV + C_IM)},
    '{1'b1, 4'(TRM_RE), 5'(C_RE), 5'(PREV + B_RE)},
    '{1'b0, 4'(TRM_RE), 5'(C_IM), 5'(PREV + B_IM)},
    '{1'b0, 4'(TRM_RE), 5'(D_RE), 5'(PREV + A_RE)},
    '{1'b1, 4'(TRM_RE), 5'(D_IM), 5'(PREV + A_IM)},
    '{1'b0, 4'(TRM_IM), 5'(A_RE), 5'(PREV + D_IM)},
    '{1'b0, 4'(TRM_IM), 5'(A_IM), 5'(PREV + D_RE)},
    '{1'b1, 4'(TRM_IM), 5'(B_RE), 5'(PREV + C_IM)},
    '{1'b1, 4'(TRM_IM), 5'(B_IM), 5'(PREV + C_RE)},
    '{1'b1, 4'(TRM_IM), 5'(C_RE), 5'(PREV + B_IM)},
    '{1'b1, 4'(TRM_IM), 5'(C_IM), 5'(PREV + B_RE)},
    '{1'b0, 4'(TRM_IM), 5'(D_RE), 5'(PREV + A_IM)},
    '{1'b0, 4'(TRM_IM), 5'(D_IM), 5'(PREV + A_RE)},
    // P = Dn conj(Dn')
    '{1'b0, 4'(PHASE_RE), 5'(DN_RE), 5'(DP_RE)},
    '{1'b0, 4'(PHASE_RE), 5'(DN_IM), 5'(DP_IM)},
    '{1'b0, 4'(PHASE_IM), 5'(DN_IM), 5'(DP_RE)},
    '{1'b1, 4'(PHASE_IM), 5'(DN_RE), 5'(DP_IM)},
    // detM = Dn Dn'
    '{1'b0, 4'(DETM_RE), 5'(DN_RE), 5'(DP_RE)},
    '{1'b1, 4'(DETM_RE), 5'(DN_IM), 5'(DP_IM)},
    '{1'b0, 4'(DETM_IM), 5'(DN_RE), 5'(DP_IM)},
    '{1'b0, 4'(DETM_IM), 5'(DN_IM), 5'(DP_RE)}
  };

  function automatic int target_width(int target);
    case (target)
      DET_RE, DET_IM: return 34;
      TRACE, TRM_RE, TRM_IM: return 35;
      default: return SUM_W;
    endcase
  endfunction

  // SCHEDULE
  // A point takes slot_count slots of the lanes. The products of a group go
  // to as few lanes as possible (first fit, largest first), and a lane holds
  // its products of D last, in slots 2 and up, where the read data of the
  // next point is valid.

  function automatic int slot_count(int lanes);
    return (PRODUCTS + lanes - 1) / lanes;
  endfunction

  function automatic int point_cycles(int lanes);
    return slot_count(lanes) + 4;
  endfunction

  function automatic bit next_point(int target);
    return target == DET_RE || target == DET_IM;
  endfunction

  function automatic int group_size(int target);
    case (target)
      DET_RE, DET_IM: return 4;
      TRACE, TRM_RE, TRM_IM: return 8;
      default: return 2;
    endcase
  endfunction

  function automatic int group_first(int target);
    case (target)
      DET_RE:   return 0;
      DET_IM:   return 4;
      TRACE:    return 8;
      TRM_RE:   return 16;
      TRM_IM:   return 24;
      PHASE_RE: return 32;
      PHASE_IM: return 34;
      DETM_RE:  return 36;
      default:  return 38;
    endcase
  endfunction

  // Packing order: the Dn products first, so that few lanes need 18-bit
  // operands. Where the groups of D then find no room, D goes before T.
  function automatic int group_order(bit det_early, int index);
    case (index)
      0: return PHASE_RE;
      1: return PHASE_IM;
      2: return DETM_RE;
      3: return DETM_IM;
      4: return det_early ? DET_RE : TRACE;
      5: return det_early ? DET_IM : TRM_RE;
      6: return det_early ? TRACE : TRM_IM;
      7: return det_early ? TRM_RE : DET_RE;
      default: return det_early ? TRM_IM : DET_IM;
    endcase
  endfunction

  typedef logic [PRODUCTS-1:0][3:0] lane_map_t;

  // A lane holds D products in slots 2 and up, and of one part of D only, so
  // that its sum still holds that part when the next point is loaded
  function automatic int lane_room(int slots, int used, int dets, int det_held, int target);
    int room;
    room = slots - used;
    if (next_point(target) && slots - 2 - dets < room) begin
      room = slots - 2 - dets;
    end
    if (next_point(target) && det_held >= 0 && det_held != target) begin
      room = 0;
    end
    return room;
  endfunction

  // Lane of every product, or lane 15 for a product that found no room
  function automatic lane_map_t pack(int lanes, bit det_early);
    lane_map_t lane_of;
    int        used [MAX_LANES];
    int        dets [MAX_LANES];
    int        det_held [MAX_LANES];
    int        slots;
    int        target;
    int        id;
    int        remaining;
    int        chosen;
    int        take;
    int        room;
    lane_of = '1;
    slots   = slot_count(lanes);
    for (int l = 0; l < MAX_LANES; l++) begin
      used[l]     = 0;
      dets[l]     = 0;
      det_held[l] = -1;
    end
    for (int g = 0; g < TARGETS; g++) begin
      target    = group_order(det_early, g);
      id        = group_first(target);
      remaining = group_size(target);
      for (int piece = 0; piece < MAX_LANES && remaining > 0; piece++) begin
        chosen = -1;
        take   = 0;
        for (int l = 0; l < lanes; l++) begin
          room = lane_room(slots, used[l], dets[l], det_held[l], target);
          if (chosen < 0 && room >= remaining) begin
            chosen = l;
            take   = remaining;
          end
        end
        // No lane takes the rest whole: fill the lane with the most room
        if (chosen < 0) begin
          for (int l = 0; l < lanes; l++) begin
            room = lane_room(slots, used[l], dets[l], det_held[l], target);
            if (room > take) begin
              chosen = l;
              take   = room;
            end
          end
        end
        if (chosen >= 0) begin
          for (int k = 0; k < take; k++) begin
            lane_of[id] = 4'(chosen);
            id++;
          end
          used[chosen] += take;
          if (next_point(target)) begin
            dets[chosen]     += take;
            det_held[chosen] = target;
          end
          remaining -= take;
        end
      end
    end
    return lane_of;
  endfunction

  function automatic bit packed_all(lane_map_t lane_of);
    for (int id = 0; id < PRODUCTS; id++) begin
      if (lane_of[id] == 4'hF) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Product in each slot and lane: the lane's own groups in packing order,
  // those of D at the end of the point
  function automatic schedule_t make_schedule(int lanes);
    schedule_t plan;
    lane_map_t lane_of;
    bit        det_early;
    int        slots;
    int        place;
    int        target;
    det_early = !packed_all(pack(lanes, 1'b0));
    lane_of   = pack(lanes, det_early);
    slots     = slot_count(lanes);
    plan      = '1;
    for (int l = 0; l < lanes; l++) begin
      place = 0;
      for (int g = 0; g < TARGETS; g++) begin
        target = group_order(det_early, g);
        for (int id = group_first(target); id < group_first(target) + group_size(target); id++) begin
          if (!next_point(target) && int'(lane_of[id]) == l) begin
            plan[place][l] = 6'(id);
            place++;
          end
        end
      end
      place = slots;
      for (int id = 0; id < 8; id++) begin
        if (int'(lane_of[id]) == l) begin
          place--;
        end
      end
      for (int id = 0; id < 8; id++) begin
        if (int'(lane_of[id]) == l) begin
          plan[place][l] = 6'(id);
          place++;
        end
      end
    end
    return plan;
  endfunction

  function automatic int product_in(schedule_t plan, int slot, int lane);
    if (slot < 0 || slot >= MAX_SLOTS) begin
      return int'(NO_PRODUCT);
    end
    return int'(plan[slot][lane]);
  endfunction

  function automatic int target_in(schedule_t plan, int slot, int lane);
    int id;
    id = product_in(plan, slot, lane);
    return id < PRODUCTS ? int'(PRODUCT[id].target) : -1;
  endfunction

  // Slots in which a lane starts a new sum
  function automatic slot_mask_t run_starts(schedule_t plan, int lane);
    slot_mask_t mask;
    mask = '0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      mask[s] = target_in(plan, s, lane) >= 0 && target_in(plan, s, lane) != target_in(plan, s - 1, lane);
    end
    return mask;
  endfunction

  // Slots in which a lane ends its sum for a target
  function automatic slot_mask_t run_ends(schedule_t plan, int target, int lane);
    slot_mask_t mask;
    mask = '0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      mask[s] = target_in(plan, s, lane) == target && target_in(plan, s + 1, lane) != target;
    end
    return mask;
  endfunction

  function automatic slot_mask_t target_ends(schedule_t plan, int target);
    slot_mask_t mask;
    mask = '0;
    for (int l = 0; l < MAX_LANES; l++) begin
      mask = mask | run_ends(plan, target, l);
    end
    return mask;
  endfunction

  function automatic int run_count(schedule_t plan, int target);
    slot_mask_t mask;
    int         count;
    count = 0;
    for (int l = 0; l < MAX_LANES; l++) begin
      mask = run_ends(plan, target, l);
      for (int s = 0; s < MAX_SLOTS; s++) begin
        count += int'(mask[s]);
      end
    end
    return count;
  endfunction

  function automatic slot_mask_t negative_slots(schedule_t plan, int lane);
    slot_mask_t mask;
    int         id;
    mask = '0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      id = product_in(plan, s, lane);
      mask[s] = id < PRODUCTS && PRODUCT[id].negative;
    end
    return mask;
  endfunction

  // Operand width of a lane: 18 bits where it takes a normalized
  // determinant, 16 bits otherwise, and 0 for a lane without products
  function automatic int lane_operand_width(schedule_t plan, int lane);
    int id;
    int width;
    width = 0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      id = product_in(plan, s, lane);
      if (id < PRODUCTS) begin
        if (int'(PRODUCT[id].x) >= DN_RE || int'(PRODUCT[id].y) >= DN_RE) begin
          width = 18;
        end else if (width == 0) begin
          width = 16;
        end
      end
    end
    return width;
  endfunction

  function automatic int lane_sum_width(schedule_t plan, int lane);
    int width;
    width = 0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      if (target_in(plan, s, lane) >= 0 && target_width(target_in(plan, s, lane)) > width) begin
        width = target_width(target_in(plan, s, lane));
      end
    end
    return width;
  endfunction

endpackage
