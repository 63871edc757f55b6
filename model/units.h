/* Unit functions of one Fluorite-DSP core, bit-exact */
#ifndef FLUORITE_UNITS_H
#define FLUORITE_UNITS_H

#include <stdint.h>

/* 40-bit accumulators are held sign-extended in 64 bits */
typedef int64_t acc_t;

enum {
  MODE_MUL8 = 1,
  MODE_UNSIGNED = 2,
  MODE_Q15 = 4,
  MODE_LANES16 = 8,
  MODE_PACK_U = 16
};

enum { MAC_NONE, MAC_LOAD, MAC_ADD, MAC_SUB };

enum {
  ALU_NONE, ALU_ADD, ALU_SUB, ALU_MIN, ALU_MAX, ALU_ABSD, ALU_SAD, ALU_MOVE,
  ALU_CLEAR, ALU_LOADX, ALU_LOADY, ALU_NEG, ALU_SHR, ALU_ADDX, ALU_SUBX, ALU_ADDY
};

enum { LANES_40, LANES_32, LANES_16, LANES_8 };

enum { PACK_NONE, PACK_16, PACK_8, PACK_32 };

enum { AGU_LINEAR, AGU_MODULO, AGU_BITREV, AGU_LINEAR3 };

int64_t sign_extend(uint64_t value, int bits);
int64_t saturate_signed(int64_t value, int bits);
int64_t saturate_unsigned(int64_t value, int bits);
acc_t sat40(int64_t value);
acc_t wrap40(int64_t value);

/* operands of MAC0 (index 0) and MAC1 (index 1) */
void switch_operands(int pattern, uint32_t x0, uint32_t x1, uint32_t y0, uint32_t y1,
                     uint32_t delay, uint16_t a[2], uint16_t b[2]);

acc_t mac_update(acc_t acc, int op, uint16_t a, uint16_t b, unsigned mode);

/* returns 0 when the operation writes nothing */
int alu_execute(int op, acc_t ad, acc_t ab, uint32_t x0, uint32_t y0, int lanes, int sat,
                acc_t *result);

uint32_t pack_execute(int op, int src, int shift, const acc_t acc[4], unsigned mode);

/* 1 when a value that the pack takes does not fit its target after rounding, so it is clamped */
int pack_clamps(int op, int src, int shift, const acc_t acc[4], unsigned mode);

unsigned agu_next(unsigned address, int increment, unsigned start, unsigned length_field,
                  int mode);
unsigned reverse9(unsigned value);

#endif
