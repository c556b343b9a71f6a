/* =============================================================================
 * vdiv_model.c : element, lane and beat reference model
 * ============================================================================= */
#include "vdiv_model.h"

unsigned vdiv_element_bits(unsigned width)
{
    return 8u << (width & 3u);
}

uint64_t vdiv_element_mask(unsigned width)
{
    unsigned bits = vdiv_element_bits(width);
    return bits == 64 ? ~UINT64_C(0) : (UINT64_C(1) << bits) - 1;
}

/* -----------------------------------------------------------------------------
 * Unsigned kernels
 * ----------------------------------------------------------------------------- */

/* Restoring division, one quotient bit a step. The partial remainder never
   exceeds the bits shifted in so far, so it cannot overflow at int64. */
static void divide_unsigned(unsigned bits, uint64_t dividend, uint64_t divisor,
                            uint64_t *quotient, uint64_t *remainder)
{
    uint64_t q = 0;
    uint64_t r = 0;

    for (int i = (int)bits - 1; i >= 0; i--) {
        r = (r << 1) | ((dividend >> i) & 1u);
        q <<= 1;
        if (r >= divisor) {
            r -= divisor;
            q |= 1u;
        }
    }

    *quotient = q;
    *remainder = r;
}

/* Digit-by-digit floor square root, two radicand bits a step */
static uint64_t sqrt_unsigned(unsigned bits, uint64_t radicand)
{
    uint64_t rest = radicand;
    uint64_t root = 0;
    uint64_t bit = UINT64_C(1) << (bits - 2);

    while (bit != 0) {
        if (rest >= root + bit) {
            rest -= root + bit;
            root = (root >> 1) + bit;
        } else {
            root >>= 1;
        }
        bit >>= 2;
    }

    return root;
}

/* -----------------------------------------------------------------------------
 * Element
 * ----------------------------------------------------------------------------- */

uint64_t vdiv_element(unsigned opcode, unsigned width, uint64_t a, uint64_t b)
{
    unsigned bits = vdiv_element_bits(width);
    uint64_t mask = vdiv_element_mask(width);
    uint64_t sign_bit = UINT64_C(1) << (bits - 1);
    uint64_t quotient;
    uint64_t remainder;

    a &= mask;
    b &= mask;

    switch (opcode) {
    case VDIV_OP_DIVU:
    case VDIV_OP_REMU:
        if (b == 0)
            return opcode == VDIV_OP_DIVU ? mask : a;
        divide_unsigned(bits, a, b, &quotient, &remainder);
        return opcode == VDIV_OP_DIVU ? quotient : remainder;

    case VDIV_OP_DIV:
    case VDIV_OP_REM: {
        if (b == 0)
            return opcode == VDIV_OP_DIV ? mask : a;

        int a_negative = (a & sign_bit) != 0;
        int b_negative = (b & sign_bit) != 0;
        uint64_t a_magnitude = a_negative ? (0 - a) & mask : a;
        uint64_t b_magnitude = b_negative ? (0 - b) & mask : b;

        /* MIN / -1 needs no case of its own. The magnitude quotient 2^(n-1)
           negates to MIN within the element, and the remainder is 0. */
        divide_unsigned(bits, a_magnitude, b_magnitude, &quotient, &remainder);

        if (a_negative != b_negative)
            quotient = 0 - quotient;
        if (a_negative)
            remainder = 0 - remainder;

        return (opcode == VDIV_OP_DIV ? quotient : remainder) & mask;
    }

    case VDIV_OP_SQRTU:
        return sqrt_unsigned(bits, a);

    default:
        return 0;
    }
}

/* -----------------------------------------------------------------------------
 * Lane and beat
 * ----------------------------------------------------------------------------- */

uint64_t vdiv_lane(unsigned opcode, unsigned width, uint64_t a, uint64_t b)
{
    unsigned bits = vdiv_element_bits(width);
    uint64_t mask = vdiv_element_mask(width);
    uint64_t result = 0;

    for (unsigned shift = 0; shift < 64; shift += bits) {
        uint64_t element = vdiv_element(opcode, width, a >> shift, b >> shift);
        result |= (element & mask) << shift;
    }

    return result;
}

void vdiv_beat(unsigned opcode, unsigned width,
               const uint64_t a[VDIV_LANES], const uint64_t b[VDIV_LANES],
               uint64_t result[VDIV_LANES])
{
    for (unsigned lane = 0; lane < VDIV_LANES; lane++)
        result[lane] = vdiv_lane(opcode, width, a[lane], b[lane]);
}

/* -----------------------------------------------------------------------------
 * Divide-by-zero flag
 * ----------------------------------------------------------------------------- */

int vdiv_divide_by_zero(unsigned opcode, unsigned width, const uint64_t b[VDIV_LANES])
{
    unsigned bits = vdiv_element_bits(width);
    uint64_t mask = vdiv_element_mask(width);

    if (opcode > VDIV_OP_REM)
        return 0;

    for (unsigned lane = 0; lane < VDIV_LANES; lane++)
        for (unsigned shift = 0; shift < 64; shift += bits)
            if (((b[lane] >> shift) & mask) == 0)
                return 1;

    return 0;
}
