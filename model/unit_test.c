/* Known-value checks of the unit functions, with values worked from the interface tables */
#include <stdio.h>

#include "units.h"

static int failures;
static int passes;

static void expect(const char *name, int64_t got, int64_t want)
{
  if (got == want) {
    passes++;
    return;
  }
  failures++;
  printf("FAIL %s: got %lld (0x%llx), expected %lld (0x%llx)\n", name, (long long)got,
         (unsigned long long)got, (long long)want, (unsigned long long)want);
}

static acc_t mac(int op, acc_t acc, unsigned a, unsigned b, unsigned mode)
{
  return mac_update(acc, op, (uint16_t)a, (uint16_t)b, mode);
}

static acc_t alu(int op, acc_t ad, acc_t ab, uint32_t x0, uint32_t y0, int lanes, int sat)
{
  acc_t result = 0x5a5a5a5a5aLL;
  if (!alu_execute(op, ad, ab, x0, y0, lanes, sat, &result))
    return -1;
  return result;
}

static void saturation(void)
{
  expect("sat40 high", sat40(((int64_t)1 << 39) + 5), ((int64_t)1 << 39) - 1);
  expect("sat40 low", sat40(-((int64_t)1 << 39) - 1), -((int64_t)1 << 39));
  expect("wrap40", wrap40((int64_t)1 << 39), -((int64_t)1 << 39));
}

static void multiply(void)
{
  acc_t big = ((int64_t)1 << 39) - 100;

  /* 16x16 products */
  expect("mac signed", mac(MAC_LOAD, 0, 0x8000, 0x8000, 0), (int64_t)1 << 30);
  expect("mac signed mixed", mac(MAC_LOAD, 0, 0xfffe, 0x0003, 0), -6);
  expect("mac unsigned", mac(MAC_LOAD, 0, 0xffff, 0xffff, MODE_UNSIGNED), 0xfffe0001LL);
  expect("mac q15", mac(MAC_LOAD, 0, 0x8000, 0x8000, MODE_Q15), (int64_t)1 << 31);
  expect("mac q15 half", mac(MAC_LOAD, 0, 0x4000, 0x4000, MODE_Q15), 0x20000000LL);
  expect("mac add", mac(MAC_ADD, 1000, 0x0010, 0x0020, 0), 1512);
  expect("mac subtract", mac(MAC_SUB, 1000, 0x0010, 0x0020, 0), 488);
  expect("mac sat40", mac(MAC_ADD, big, 0x7fff, 0x7fff, 0), ((int64_t)1 << 39) - 1);
  expect("mac sat40 low", mac(MAC_SUB, -big, 0x7fff, 0x7fff, 0), -((int64_t)1 << 39));
  expect("mac lanes16 ignored without mul8", mac(MAC_LOAD, 0, 0x0100, 0x0100, MODE_LANES16), 65536);

  /* two 8x8 products summed */
  expect("mul8 signed", mac(MAC_LOAD, 0, 0x0380, 0x0502, MODE_MUL8), -128 * 2 + 3 * 5);
  expect("mul8 unsigned", mac(MAC_LOAD, 0, 0x0380, 0x0502, MODE_MUL8 | MODE_UNSIGNED), 128 * 2 + 15);
  expect("mul8 q15", mac(MAC_ADD, 10, 0x0380, 0x0502, MODE_MUL8 | MODE_Q15), 10 + 2 * (-241));

  /* two 16-bit lanes */
  expect("lanes16 load", mac(MAC_LOAD, 0x7700000000LL, 0xfe03, 0x0405, MODE_MUL8 | MODE_LANES16),
         0xfff8000fLL);
  expect("lanes16 signed sat",
         mac(MAC_ADD, 0x80007f00LL, 0x807f, 0x7f7f, MODE_MUL8 | MODE_LANES16 | MODE_Q15),
         0x80007fffLL);
  expect("lanes16 signed low sat",
         mac(MAC_ADD, 0x8000LL, 0x0080, 0x007f, MODE_MUL8 | MODE_LANES16 | MODE_Q15), 0x8000LL);
  expect("lanes16 unsigned sat",
         mac(MAC_ADD, 0x0001ff00LL, 0x02ff, 0x03ff, MODE_MUL8 | MODE_LANES16 | MODE_UNSIGNED),
         0x0007ffffLL);
  expect("lanes16 unsigned floor",
         mac(MAC_SUB, 0x00050003LL, 0x0102, 0x0104, MODE_MUL8 | MODE_LANES16 | MODE_UNSIGNED),
         0x00040000LL);
}

static void vector_alu(void)
{
  expect("alu add 40 sat", alu(ALU_ADD, ((int64_t)1 << 39) - 1, 1, 0, 0, LANES_40, 1),
         ((int64_t)1 << 39) - 1);
  expect("alu add 40 wrap", alu(ALU_ADD, ((int64_t)1 << 39) - 1, 1, 0, 0, LANES_40, 0),
         -((int64_t)1 << 39));
  expect("alu add 32 sat", alu(ALU_ADD, 0x7fffffff, 1, 0, 0, LANES_32, 1), 0x7fffffff);
  expect("alu add 32 wrap", alu(ALU_ADD, 0x7fffffff, 1, 0, 0, LANES_32, 0), -0x80000000LL);
  expect("alu add 16 lanes", alu(ALU_ADD, 0x7fff0001, 0x00017fff, 0, 0, LANES_16, 1), 0x7fff7fff);
  expect("alu add 16 wrap", alu(ALU_ADD, 0x7fff0001, 0x00017fff, 0, 0, LANES_16, 0),
         (int64_t)(int32_t)0x80008000u);
  expect("alu add 8 sat", alu(ALU_ADD, 0x7f80017f, 0x01ff0101, 0, 0, LANES_8, 1), 0x7f80027f);
  expect("alu add 8 wrap", alu(ALU_ADD, 0x7f80017f, 0x01ff0101, 0, 0, LANES_8, 0),
         (int64_t)(int32_t)0x807f0280u);
  expect("alu sub 8 sat", alu(ALU_SUB, 0x80, 0x01, 0, 0, LANES_8, 1), 0x80);
  expect("alu min 16", alu(ALU_MIN, 0x8000ffff, 0x00010002, 0, 0, LANES_16, 0),
         (int64_t)(int32_t)0x8000ffffu);
  expect("alu max 16", alu(ALU_MAX, 0x8000ffff, 0x00010002, 0, 0, LANES_16, 0), 0x00010002);
  expect("alu absd 8 sat", alu(ALU_ABSD, 0x80, 0x7f, 0, 0, LANES_8, 1), 0x7f);
  expect("alu absd 8 wrap", alu(ALU_ABSD, 0x80, 0x7f, 0, 0, LANES_8, 0), 0xff);
  expect("alu absd 40", alu(ALU_ABSD, -5, 7, 0, 0, LANES_40, 0), 12);
  expect("alu sad", alu(ALU_SAD, 1000, 0, 0x00ff1080, 0xff001090, LANES_8, 0), 1000 + 526);
  expect("alu move", alu(ALU_MOVE, 1, 0x123456789aLL, 0, 0, LANES_8, 1), 0x123456789aLL);
  expect("alu clear", alu(ALU_CLEAR, 1, 2, 3, 4, LANES_40, 0), 0);
  expect("alu loadx", alu(ALU_LOADX, 1, 2, 0x80000000u, 4, LANES_40, 0), -0x80000000LL);
  expect("alu loady", alu(ALU_LOADY, 1, 2, 3, 0x7fffffff, LANES_16, 0), 0x7fffffff);
  expect("alu neg 40 sat", alu(ALU_NEG, -((int64_t)1 << 39), 0, 0, 0, LANES_40, 1),
         ((int64_t)1 << 39) - 1);
  expect("alu neg 16 wrap", alu(ALU_NEG, 0x80000001, 0, 0, 0, LANES_16, 0),
         (int64_t)(int32_t)0x8000ffffu);
  expect("alu shr 8", alu(ALU_SHR, 0x80fe0304, 0, 0, 0, LANES_8, 0),
         (int64_t)(int32_t)0xc0ff0102u);
  expect("alu shr 40", alu(ALU_SHR, -3, 0, 0, 0, LANES_40, 0), -2);
  expect("alu addx", alu(ALU_ADDX, 10, 0, 0xfffffffe, 0, LANES_40, 0), 8);
  expect("alu subx", alu(ALU_SUBX, 10, 0, 0xfffffffe, 0, LANES_40, 0), 12);
  expect("alu addy 16", alu(ALU_ADDY, 0x00017fff, 0, 0, 0x00010001, LANES_16, 1), 0x00027fff);
  expect("alu 32-bit lane sign", alu(ALU_ADD, 0x12345678LL, 0x70000000, 0, 0, LANES_32, 0),
         (int64_t)(int32_t)0x82345678u);
  expect("alu none", alu(ALU_NONE, 1, 2, 3, 4, 0, 0), -1);
}

static void packing(void)
{
  acc_t acc[4] = { 0x18000, -3, 0x7fffffffLL, -70000 };
  acc_t lanes[4] = { 0x7f80ff01, 0, 0x0100fe00, 0 };

  expect("pack round half up", pack_execute(PACK_32, 0, 16, acc, 0), 2);
  expect("pack round negative", pack_execute(PACK_32, 1, 1, acc, 0), 0xffffffff);
  expect("pack 32 exact", pack_execute(PACK_32, 2, 0, acc, 0), 0x7fffffff);
  expect("pack 16 src0", pack_execute(PACK_16, 0, 0, acc, 0), 0x7fff7fff);
  expect("pack 16 src1", pack_execute(PACK_16, 1, 0, acc, 0), 0x8000fffd);
  expect("pack 16 src2", pack_execute(PACK_16, 2, 4, acc, 0), 0x00001800);
  expect("pack 16 src3", pack_execute(PACK_16, 3, 16, acc, 0), 0xffff7fff);
  expect("pack 16 unsigned", pack_execute(PACK_16, 1, 0, acc, MODE_PACK_U), 0);
  expect("pack 8 src0", pack_execute(PACK_8, 0, 0, acc, 0), 0x807ffd7f);
  expect("pack 8 src0 shift", pack_execute(PACK_8, 3, 12, acc, 0), 0xef7f0018);
  expect("pack 8 src1 signed", pack_execute(PACK_8, 1, 0, lanes, 0), 0x7f807f80);
  expect("pack 8 src1 unsigned lanes", pack_execute(PACK_8, 1, 0, lanes, MODE_UNSIGNED),
         0x7f7f7f7f);
  expect("pack 8 src1 both unsigned", pack_execute(PACK_8, 1, 0, lanes, MODE_UNSIGNED | MODE_PACK_U),
         0xffffffff);
  expect("pack 8 src1 shift", pack_execute(PACK_8, 1, 1, lanes, 0), 0x7f807f81);
  expect("pack 8 src2", pack_execute(PACK_8, 2, 0, acc, 0), 0xfe80fffd);

  expect("clamp 32 at the limit", pack_clamps(PACK_32, 2, 0, acc, 0), 0);
  expect("clamp 32 unsigned shifted", pack_clamps(PACK_32, 2, 1, acc, MODE_PACK_U), 0);
  expect("clamp 16 src0", pack_clamps(PACK_16, 0, 0, acc, 0), 1);
  expect("clamp 16 src2 shifted", pack_clamps(PACK_16, 2, 4, acc, 0), 0);
  expect("clamp 16 unsigned negative", pack_clamps(PACK_16, 1, 0, acc, MODE_PACK_U), 1);
  expect("clamp 8 src1 lanes", pack_clamps(PACK_8, 1, 0, lanes, MODE_UNSIGNED), 1);
  expect("clamp 8 src3 shifted", pack_clamps(PACK_8, 3, 16, acc, 0), 1);
  expect("clamp 32 others unused", pack_clamps(PACK_32, 0, 16, acc, 0), 0);
  expect("clamp none", pack_clamps(PACK_NONE, 0, 0, acc, 0), 0);
}

static void operands(void)
{
  uint16_t a[2];
  uint16_t b[2];
  uint32_t x0 = 0x44332211, x1 = 0x88776655, y0 = 0xccbbaa99, y1 = 0x00ffeedd, d = 0x13572468;

  switch_operands(2, x0, x1, y0, y1, d, a, b);
  expect("switch 2", (int64_t)a[0] << 48 | (int64_t)b[0] << 32 | a[1] << 16 | b[1],
         0x2211aa994433aa99LL);
  switch_operands(5, x0, x1, y0, y1, d, a, b);
  expect("switch 5", (int64_t)a[0] << 48 | (int64_t)b[0] << 32 | a[1] << 16 | b[1],
         0x4433ccbb2468ccbbLL);
  switch_operands(12, x0, x1, y0, y1, d, a, b);
  expect("switch 12", (int64_t)a[0] << 48 | (int64_t)b[0] << 32 | a[1] << 16 | b[1],
         0x2211999944339999LL);
  switch_operands(14, x0, x1, y0, y1, d, a, b);
  expect("switch 14", (int64_t)a[0] << 48 | (int64_t)b[0] << 32 | a[1] << 16 | b[1],
         0x1122aa993344ccbbLL);
  switch_operands(15, x0, x1, y0, y1, d, a, b);
  expect("switch 15", (int64_t)a[0] << 48 | (int64_t)b[0] << 32 | a[1] << 16 | b[1],
         0x2468aa991357ccbbLL);
}

static void address_generators(void)
{
  unsigned sequence[8] = { 4, 2, 6, 1, 5, 3, 7, 0 };
  unsigned a = 0;
  int n;

  expect("linear wrap", agu_next(511, 1, 0, 0, AGU_LINEAR), 0);
  expect("linear negative", agu_next(0, -1, 0, 0, AGU_LINEAR), 511);
  expect("linear mode 3", agu_next(100, 33, 0, 0, AGU_LINEAR3), 133);
  expect("modulo wrap up", agu_next(23, 1, 16, 7, AGU_MODULO), 16);
  expect("modulo wrap down", agu_next(16, -1, 16, 7, AGU_MODULO), 23);
  expect("modulo inside", agu_next(18, 3, 16, 7, AGU_MODULO), 21);
  expect("modulo full step", agu_next(20, 8, 16, 7, AGU_MODULO), 20);
  for (n = 0; n < 8; n++) {
    a = agu_next(a, 4, 0, 7, AGU_BITREV);
    expect("bit-reversed 8", a, sequence[n]);
  }
  expect("bit-reversed keeps high bits", agu_next(0x1a4, 4, 0, 7, AGU_BITREV), 0x1a2);
  expect("bit-reversed step 2", agu_next(0x002, 2, 0, 7, AGU_BITREV), 0x001);
}

int run_self_test(void)
{
  saturation();
  multiply();
  vector_alu();
  packing();
  operands();
  address_generators();
  printf("%d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
