/* Unit functions of one Fluorite-DSP core, bit-exact */
#include "units.h"

int64_t sign_extend(uint64_t value, int bits)
{
  uint64_t mask = (bits >= 64) ? ~0ULL : ((1ULL << bits) - 1);
  uint64_t sign = 1ULL << (bits - 1);
  value &= mask;
  return (int64_t)((value ^ sign) - sign);
}

int64_t saturate_signed(int64_t value, int bits)
{
  int64_t high = ((int64_t)1 << (bits - 1)) - 1;
  int64_t low = -((int64_t)1 << (bits - 1));
  return value > high ? high : (value < low ? low : value);
}

int64_t saturate_unsigned(int64_t value, int bits)
{
  int64_t high = ((int64_t)1 << bits) - 1;
  return value > high ? high : (value < 0 ? 0 : value);
}

acc_t sat40(int64_t value)
{
  return saturate_signed(value, 40);
}

acc_t wrap40(int64_t value)
{
  return sign_extend((uint64_t)value, 40);
}

static uint16_t half_low(uint32_t word)
{
  return (uint16_t)(word & 0xffff);
}

static uint16_t half_high(uint32_t word)
{
  return (uint16_t)(word >> 16);
}

static unsigned byte_of(uint32_t word, int n)
{
  return (word >> (8 * n)) & 0xff;
}

static uint16_t bytes(unsigned high, unsigned low)
{
  return (uint16_t)((high << 8) | low);
}

void switch_operands(int pattern, uint32_t x0, uint32_t x1, uint32_t y0, uint32_t y1,
                     uint32_t delay, uint16_t a[2], uint16_t b[2])
{
  switch (pattern & 15) {
  case 0:
    a[0] = half_low(x0);  b[0] = half_low(y0);
    a[1] = half_high(x0); b[1] = half_high(y0);
    break;
  case 1:
    a[0] = half_low(x1);  b[0] = half_low(y1);
    a[1] = half_high(x1); b[1] = half_high(y1);
    break;
  case 2:
    a[0] = half_low(x0);  b[0] = half_low(y0);
    a[1] = half_high(x0); b[1] = half_low(y0);
    break;
  case 3:
    a[0] = half_low(x0);  b[0] = half_high(y0);
    a[1] = half_high(x0); b[1] = half_high(y0);
    break;
  case 4:
    a[0] = half_high(x0);   b[0] = half_low(y0);
    a[1] = half_low(delay); b[1] = half_low(y0);
    break;
  case 5:
    a[0] = half_high(x0);   b[0] = half_high(y0);
    a[1] = half_low(delay); b[1] = half_high(y0);
    break;
  case 6:
    a[0] = half_low(x0); b[0] = half_low(y0);
    a[1] = half_low(x1); b[1] = half_low(y1);
    break;
  case 7:
    a[0] = half_high(x0); b[0] = half_high(y0);
    a[1] = half_high(x1); b[1] = half_high(y1);
    break;
  case 8:
    a[0] = half_low(x0); b[0] = half_low(y0);
    a[1] = half_low(x1); b[1] = half_low(y0);
    break;
  case 9:
    a[0] = half_low(x0);  b[0] = half_low(x0);
    a[1] = half_high(x0); b[1] = half_high(x0);
    break;
  case 10:
    a[0] = half_low(x0);  b[0] = half_low(y1);
    a[1] = half_high(x0); b[1] = half_high(y1);
    break;
  case 11:
    a[0] = half_low(x0);  b[0] = half_high(y0);
    a[1] = half_high(x0); b[1] = half_low(y0);
    break;
  case 12:
    a[0] = half_low(x0);  b[0] = bytes(byte_of(y0, 0), byte_of(y0, 0));
    a[1] = half_high(x0); b[1] = b[0];
    break;
  case 13:
    a[0] = half_low(x0);  b[0] = bytes(byte_of(y0, 1), byte_of(y0, 1));
    a[1] = half_high(x0); b[1] = b[0];
    break;
  case 14:
    a[0] = bytes(byte_of(x0, 0), byte_of(x0, 1)); b[0] = half_low(y0);
    a[1] = bytes(byte_of(x0, 2), byte_of(x0, 3)); b[1] = half_high(y0);
    break;
  default:
    a[0] = half_low(delay);  b[0] = half_low(y0);
    a[1] = half_high(delay); b[1] = half_high(y0);
    break;
  }
}

static int64_t operand(unsigned value, int bits, int is_unsigned)
{
  return is_unsigned ? (int64_t)value : sign_extend(value, bits);
}

static int64_t lane_saturate(int64_t value, int is_unsigned)
{
  return is_unsigned ? saturate_unsigned(value, 16) : saturate_signed(value, 16);
}

acc_t mac_update(acc_t acc, int op, uint16_t a, uint16_t b, unsigned mode)
{
  int is_unsigned = (mode & MODE_UNSIGNED) != 0;
  int shift = (mode & MODE_Q15) ? 1 : 0;

  if (op == MAC_NONE)
    return acc;

  /* 16-bit lane accumulation */
  if ((mode & MODE_MUL8) && (mode & MODE_LANES16)) {
    int64_t lane[2];
    uint64_t packed;
    int n;
    for (n = 0; n < 2; n++) {
      int64_t product = operand((a >> (8 * n)) & 0xff, 8, is_unsigned) *
                        operand((b >> (8 * n)) & 0xff, 8, is_unsigned) * (1 << shift);
      int64_t old = operand((uint64_t)acc >> (16 * n) & 0xffff, 16, is_unsigned);
      if (op == MAC_LOAD)
        lane[n] = lane_saturate(product, is_unsigned);
      else if (op == MAC_ADD)
        lane[n] = lane_saturate(old + product, is_unsigned);
      else
        lane[n] = lane_saturate(old - product, is_unsigned);
    }
    packed = ((uint64_t)(lane[1] & 0xffff) << 16) | (uint64_t)(lane[0] & 0xffff);
    return (acc_t)packed;
  }

  /* one 40-bit accumulation */
  {
    int64_t product;
    if (mode & MODE_MUL8) {
      product = operand(a & 0xff, 8, is_unsigned) * operand(b & 0xff, 8, is_unsigned) * (1 << shift) +
                operand(a >> 8, 8, is_unsigned) * operand(b >> 8, 8, is_unsigned) * (1 << shift);
    } else {
      product = operand(a, 16, is_unsigned) * operand(b, 16, is_unsigned) * (1 << shift);
    }
    if (op == MAC_LOAD)
      return sat40(product);
    if (op == MAC_ADD)
      return sat40(acc + product);
    return sat40(acc - product);
  }
}

static int lane_width(int lanes)
{
  static const int width[4] = { 40, 32, 16, 8 };
  return width[lanes & 3];
}

static int64_t lane_result(int op, int64_t a, int64_t b, int64_t x, int64_t y, int width, int sat)
{
  int64_t exact;
  switch (op) {
  case ALU_ADD:  exact = a + b; break;
  case ALU_SUB:  exact = a - b; break;
  case ALU_MIN:  exact = a < b ? a : b; break;
  case ALU_MAX:  exact = a > b ? a : b; break;
  case ALU_ABSD: exact = a > b ? a - b : b - a; break;
  case ALU_NEG:  exact = -a; break;
  case ALU_SHR:  exact = a >> 1; break;
  case ALU_ADDX: exact = a + x; break;
  case ALU_SUBX: exact = a - x; break;
  default:       exact = a + y; break;
  }
  if (sat)
    return saturate_signed(exact, width);
  return sign_extend((uint64_t)exact, width);
}

int alu_execute(int op, acc_t ad, acc_t ab, uint32_t x0, uint32_t y0, int lanes, int sat,
                acc_t *result)
{
  int width;
  int count;
  int n;
  uint64_t packed = 0;

  switch (op) {
  case ALU_NONE:
    return 0;
  case ALU_SAD: {
    int64_t sum = 0;
    for (n = 0; n < 4; n++) {
      int difference = (int)byte_of(x0, n) - (int)byte_of(y0, n);
      sum += difference < 0 ? -difference : difference;
    }
    *result = sat40(ad + sum);
    return 1;
  }
  case ALU_MOVE:
    *result = ab;
    return 1;
  case ALU_CLEAR:
    *result = 0;
    return 1;
  case ALU_LOADX:
    *result = sign_extend(x0, 32);
    return 1;
  case ALU_LOADY:
    *result = sign_extend(y0, 32);
    return 1;
  default:
    break;
  }

  width = lane_width(lanes);
  if (width == 40) {
    *result = lane_result(op, ad, ab, sign_extend(x0, 32), sign_extend(y0, 32), 40, sat);
    return 1;
  }

  /* lanes cover bits 31:0, bits 39:32 repeat bit 31 */
  count = 32 / width;
  for (n = 0; n < count; n++) {
    int shift = n * width;
    int64_t a = sign_extend((uint64_t)ad >> shift, width);
    int64_t b = sign_extend((uint64_t)ab >> shift, width);
    int64_t x = sign_extend((uint64_t)x0 >> shift, width);
    int64_t y = sign_extend((uint64_t)y0 >> shift, width);
    int64_t lane = lane_result(op, a, b, x, y, width, sat);
    packed |= ((uint64_t)lane & ((1ULL << width) - 1)) << shift;
  }
  *result = sign_extend(packed, 32);
  return 1;
}

static int64_t round_shift(int64_t value, int shift)
{
  if (shift == 0)
    return value;
  return (value + ((int64_t)1 << (shift - 1))) >> shift;
}

static uint64_t pack_value(int64_t value, int shift, int width, unsigned mode, int *clamped)
{
  int64_t rounded = round_shift(value, shift);
  int64_t packed;
  if (mode & MODE_PACK_U)
    packed = saturate_unsigned(rounded, width);
  else
    packed = saturate_signed(rounded, width);
  if (packed != rounded)
    *clamped = 1;
  return (uint64_t)packed & ((1ULL << width) - 1);
}

static int64_t lane16(acc_t acc, int n, unsigned mode)
{
  unsigned bits = ((uint64_t)acc >> (16 * n)) & 0xffff;
  return (mode & MODE_UNSIGNED) ? (int64_t)bits : sign_extend(bits, 16);
}

static uint32_t pack_word(int op, int src, int shift, const acc_t acc[4], unsigned mode, int *clamped)
{
  static const int pair_high[4] = { 2, 3, 1, 3 };
  static const int pair_low[4] = { 0, 1, 0, 2 };
  uint64_t r = 0;
  int n;

  switch (op) {
  case PACK_16:
    r = pack_value(acc[pair_low[src]], shift, 16, mode, clamped) |
        pack_value(acc[pair_high[src]], shift, 16, mode, clamped) << 16;
    break;
  case PACK_8:
    if (src == 1 || src == 2) {
      int low = src == 1 ? 0 : 1;
      int high = src == 1 ? 2 : 3;
      r = pack_value(lane16(acc[low], 0, mode), shift, 8, mode, clamped) |
          pack_value(lane16(acc[low], 1, mode), shift, 8, mode, clamped) << 8 |
          pack_value(lane16(acc[high], 0, mode), shift, 8, mode, clamped) << 16 |
          pack_value(lane16(acc[high], 1, mode), shift, 8, mode, clamped) << 24;
    } else {
      for (n = 0; n < 4; n++)
        r |= pack_value(acc[n], shift, 8, mode, clamped) << (8 * n);
    }
    break;
  case PACK_32:
    r = pack_value(acc[src], shift, 32, mode, clamped);
    break;
  default:
    break;
  }
  return (uint32_t)r;
}

uint32_t pack_execute(int op, int src, int shift, const acc_t acc[4], unsigned mode)
{
  int clamped = 0;
  return pack_word(op, src, shift, acc, mode, &clamped);
}

int pack_clamps(int op, int src, int shift, const acc_t acc[4], unsigned mode)
{
  int clamped = 0;
  pack_word(op, src, shift, acc, mode, &clamped);
  return clamped;
}

unsigned reverse9(unsigned value)
{
  unsigned reversed = 0;
  int n;
  for (n = 0; n < 9; n++)
    if (value & (1u << n))
      reversed |= 1u << (8 - n);
  return reversed;
}

unsigned agu_next(unsigned address, int increment, unsigned start, unsigned length_field,
                  int mode)
{
  switch (mode & 3) {
  case AGU_MODULO: {
    int length = (int)length_field + 1;
    int next = (int)address + increment;
    if (next >= (int)start + length)
      next -= length;
    else if (next < (int)start)
      next += length;
    return (unsigned)next & 511;
  }
  case AGU_BITREV: {
    unsigned mask = length_field & 511;
    unsigned sum = (reverse9(address & mask) + reverse9((unsigned)increment & mask)) & 511;
    return (address & ~mask & 511) | (reverse9(sum) & mask);
  }
  default:
    return (unsigned)((int)address + increment) & 511;
  }
}
