/* =============================================================================
 * vdiv_model.h : element, lane and beat reference model
 * ============================================================================= */
#ifndef VDIV_MODEL_H
#define VDIV_MODEL_H

#include <stdint.h>

/* Operation codes */
enum {
    VDIV_OP_DIVU  = 0,
    VDIV_OP_DIV   = 1,
    VDIV_OP_REMU  = 2,
    VDIV_OP_REM   = 3,
    VDIV_OP_SQRTU = 4
};

/* Element widths */
enum {
    VDIV_W_INT8  = 0,
    VDIV_W_INT16 = 1,
    VDIV_W_INT32 = 2,
    VDIV_W_INT64 = 3
};

#define VDIV_LANES 8

unsigned vdiv_element_bits(unsigned width);
uint64_t vdiv_element_mask(unsigned width);

/* Operands and result sit in the low element bits. Higher operand bits are
   ignored and higher result bits are zero. */
uint64_t vdiv_element(unsigned opcode, unsigned width, uint64_t a, uint64_t b);

uint64_t vdiv_lane(unsigned opcode, unsigned width, uint64_t a, uint64_t b);

void vdiv_beat(unsigned opcode, unsigned width,
               const uint64_t a[VDIV_LANES], const uint64_t b[VDIV_LANES],
               uint64_t result[VDIV_LANES]);

/* STATUS.divide_by_zero of one beat: 1 when the opcode divides and any
   element of any lane has a zero divisor at the beat's width */
int vdiv_divide_by_zero(unsigned opcode, unsigned width, const uint64_t b[VDIV_LANES]);

#endif
