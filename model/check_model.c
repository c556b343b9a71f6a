/* =============================================================================
 * check_model.c : self-check of the reference model
 * ============================================================================= */
#include <inttypes.h>
#include <math.h>
#include <stdio.h>
#include <string.h>

#include "vdiv_model.h"

typedef __int128 wide_t;
typedef unsigned __int128 uwide_t;

#define OPCODES        8
#define RANDOM_SAMPLES 1000000
#define LANE_SAMPLES   200000
#define SQUARE_SAMPLES 200000
#define REPORT_LIMIT   10
#define FLAG_SAMPLES   200000

static const char *opcode_names[OPCODES] = {
    "DIVU", "DIV", "REMU", "REM", "SQRTU", "ILL5", "ILL6", "ILL7"
};

/* -----------------------------------------------------------------------------
 * Counters and planted fault
 * ----------------------------------------------------------------------------- */

static uint64_t check_count;
static uint64_t failure_count;
static int plant_armed;
static int plant_flag_armed;

static uint64_t model_element(unsigned opcode, unsigned width, uint64_t a, uint64_t b)
{
    uint64_t result = vdiv_element(opcode, width, a, b);

    /* The planted fault flips bit 0 of the first result that is checked */
    if (plant_armed) {
        plant_armed = 0;
        result ^= 1u;
    }
    return result;
}

static void compare(const char *group, unsigned opcode, unsigned width,
                    uint64_t a, uint64_t b, uint64_t got, uint64_t expected)
{
    check_count++;
    if (got == expected)
        return;

    failure_count++;
    if (failure_count <= REPORT_LIMIT)
        printf("FAIL %s %s int%u a=%016" PRIx64 " b=%016" PRIx64
               " got=%016" PRIx64 " expected=%016" PRIx64 "\n",
               group, opcode_names[opcode & 7u], vdiv_element_bits(width),
               a, b, got, expected);
}

static void report_group(const char *group, uint64_t checks_before, uint64_t failures_before)
{
    printf("%-22s %10" PRIu64 " checks %6" PRIu64 " failures\n", group,
           check_count - checks_before, failure_count - failures_before);
}

/* -----------------------------------------------------------------------------
 * Random source
 * ----------------------------------------------------------------------------- */

static uint64_t random_state = UINT64_C(0x5644010300000001);

static uint64_t random_next(void)
{
    uint64_t z = (random_state += UINT64_C(0x9e3779b97f4a7c15));
    z = (z ^ (z >> 30)) * UINT64_C(0xbf58476d1ce4e5b9);
    z = (z ^ (z >> 27)) * UINT64_C(0x94d049bb133111eb);
    return z ^ (z >> 31);
}

static uint64_t edge_value(unsigned width, unsigned index)
{
    uint64_t mask = vdiv_element_mask(width);
    uint64_t sign_bit = (mask >> 1) + 1;
    uint64_t pattern_a = UINT64_C(0xaaaaaaaaaaaaaaaa) & mask;
    uint64_t pattern_5 = UINT64_C(0x5555555555555555) & mask;
    uint64_t values[] = {
        0, 1, 2, 3, mask, mask - 1, sign_bit, sign_bit + 1, sign_bit - 1,
        pattern_a, pattern_a + 1, pattern_5, pattern_5 + 1, mask - 2
    };
    return values[index % (sizeof values / sizeof values[0])] & mask;
}

#define EDGE_VALUES 14

/* Operands biased toward edge values and spread over leading-zero counts */
static uint64_t random_operand(unsigned width)
{
    unsigned bits = vdiv_element_bits(width);
    uint64_t mask = vdiv_element_mask(width);
    uint64_t value = random_next() & mask;
    unsigned kind = (unsigned)(random_next() % 8);
    unsigned leading = (unsigned)(random_next() % bits);

    switch (kind) {
    case 0:
    case 1:
        return value;
    case 2:
    case 3:
        return (value >> leading) | ((UINT64_C(1) << (bits - 1)) >> leading);
    case 4:
        return ~((value >> leading) | ((UINT64_C(1) << (bits - 1)) >> leading)) & mask;
    case 5:
        return edge_value(width, (unsigned)(random_next() % EDGE_VALUES));
    case 6:
        return value & 15u;
    default:
        return (mask - (value & 15u)) & mask;
    }
}

/* -----------------------------------------------------------------------------
 * Reference arithmetic
 * ----------------------------------------------------------------------------- */

static uint64_t reference_int8(unsigned opcode, unsigned a, unsigned b)
{
    int a_signed = a >= 128 ? (int)a - 256 : (int)a;
    int b_signed = b >= 128 ? (int)b - 256 : (int)b;
    unsigned root = 0;

    switch (opcode) {
    case VDIV_OP_DIVU:
        return b == 0 ? 0xffu : a / b;
    case VDIV_OP_DIV:
        if (b == 0)
            return 0xffu;
        if (a_signed == -128 && b_signed == -1)
            return 0x80u;
        return (unsigned)(a_signed / b_signed) & 0xffu;
    case VDIV_OP_REMU:
        return b == 0 ? a : a % b;
    case VDIV_OP_REM:
        if (b == 0)
            return a;
        if (a_signed == -128 && b_signed == -1)
            return 0;
        return (unsigned)(a_signed % b_signed) & 0xffu;
    case VDIV_OP_SQRTU:
        while ((root + 1) * (root + 1) <= a)
            root++;
        return root;
    default:
        return 0;
    }
}

static uint64_t reference_root(uint64_t radicand)
{
    uwide_t value = radicand;
    uwide_t root = (uwide_t)sqrt((double)radicand);

    while (root * root > value)
        root--;
    while ((root + 1) * (root + 1) <= value)
        root++;
    return (uint64_t)root;
}

static uint64_t reference_wide(unsigned opcode, unsigned width, uint64_t a, uint64_t b)
{
    unsigned bits = vdiv_element_bits(width);
    uint64_t mask = vdiv_element_mask(width);
    uint64_t sign_bit = (mask >> 1) + 1;
    wide_t a_signed;
    wide_t b_signed;
    wide_t minimum = -((wide_t)1 << (bits - 1));

    a &= mask;
    b &= mask;
    a_signed = (a & sign_bit) ? (wide_t)a - ((wide_t)1 << bits) : (wide_t)a;
    b_signed = (b & sign_bit) ? (wide_t)b - ((wide_t)1 << bits) : (wide_t)b;

    switch (opcode) {
    case VDIV_OP_DIVU:
        return b == 0 ? mask : (uint64_t)((uwide_t)a / (uwide_t)b);
    case VDIV_OP_DIV:
        if (b == 0)
            return mask;
        if (a_signed == minimum && b_signed == -1)
            return sign_bit;
        return (uint64_t)(a_signed / b_signed) & mask;
    case VDIV_OP_REMU:
        return b == 0 ? a : (uint64_t)((uwide_t)a % (uwide_t)b);
    case VDIV_OP_REM:
        if (b == 0)
            return a;
        if (a_signed == minimum && b_signed == -1)
            return 0;
        return (uint64_t)(a_signed % b_signed) & mask;
    case VDIV_OP_SQRTU:
        return reference_root(a);
    default:
        return 0;
    }
}

/* -----------------------------------------------------------------------------
 * Check groups
 * ----------------------------------------------------------------------------- */

static void check_int8_exhaustive(void)
{
    const char *group = "int8 exhaustive";
    uint64_t checks_before = check_count;
    uint64_t failures_before = failure_count;

    for (unsigned opcode = 0; opcode < OPCODES; opcode++)
        for (unsigned a = 0; a < 256; a++)
            for (unsigned b = 0; b < 256; b++)
                compare(group, opcode, VDIV_W_INT8, a, b,
                        model_element(opcode, VDIV_W_INT8, a, b),
                        reference_int8(opcode, a, b));

    report_group(group, checks_before, failures_before);
}

static void check_int16_sqrt_exhaustive(void)
{
    const char *group = "int16 SQRTU exhaustive";
    uint64_t checks_before = check_count;
    uint64_t failures_before = failure_count;

    for (uint64_t a = 0; a < 65536; a++) {
        uint64_t b = random_next() & 0xffffu;
        compare(group, VDIV_OP_SQRTU, VDIV_W_INT16, a, b,
                model_element(VDIV_OP_SQRTU, VDIV_W_INT16, a, b),
                reference_wide(VDIV_OP_SQRTU, VDIV_W_INT16, a, 0));
    }

    report_group(group, checks_before, failures_before);
}

static void check_edge_pairs(void)
{
    const char *group = "edge pairs";
    uint64_t checks_before = check_count;
    uint64_t failures_before = failure_count;

    for (unsigned width = VDIV_W_INT16; width <= VDIV_W_INT64; width++)
        for (unsigned opcode = 0; opcode < OPCODES; opcode++)
            for (unsigned i = 0; i < EDGE_VALUES; i++)
                for (unsigned j = 0; j < EDGE_VALUES; j++) {
                    uint64_t a = edge_value(width, i);
                    uint64_t b = edge_value(width, j);
                    compare(group, opcode, width, a, b,
                            model_element(opcode, width, a, b),
                            reference_wide(opcode, width, a, b));
                }

    report_group(group, checks_before, failures_before);
}

static void check_random(void)
{
    const char *group = "random int16..int64";
    uint64_t checks_before = check_count;
    uint64_t failures_before = failure_count;

    for (unsigned width = VDIV_W_INT16; width <= VDIV_W_INT64; width++)
        for (unsigned opcode = 0; opcode < OPCODES; opcode++)
            for (unsigned sample = 0; sample < RANDOM_SAMPLES; sample++) {
                uint64_t a = random_operand(width);
                uint64_t b = random_operand(width);
                compare(group, opcode, width, a, b,
                        model_element(opcode, width, a, b),
                        reference_wide(opcode, width, a, b));
            }

    report_group(group, checks_before, failures_before);
}

/* Radicands k*k - 1, k*k and k*k + 1 at int32 and int64 */
static void check_square_boundaries(void)
{
    const char *group = "square boundaries";
    uint64_t checks_before = check_count;
    uint64_t failures_before = failure_count;

    for (unsigned width = VDIV_W_INT32; width <= VDIV_W_INT64; width++) {
        unsigned half_bits = vdiv_element_bits(width) / 2;
        uint64_t mask = vdiv_element_mask(width);
        for (unsigned sample = 0; sample < SQUARE_SAMPLES; sample++) {
            uint64_t root = random_next() >> (64 - half_bits);
            if (sample < 64)
                root = (mask >> half_bits) - sample;
            if (root == 0)
                root = 1;
            for (int offset = -1; offset <= 1; offset++) {
                uint64_t a = (root * root + (uint64_t)(int64_t)offset) & mask;
                compare(group, VDIV_OP_SQRTU, width, a, 0,
                        model_element(VDIV_OP_SQRTU, width, a, 0),
                        reference_wide(VDIV_OP_SQRTU, width, a, 0));
            }
        }
    }

    report_group(group, checks_before, failures_before);
}

/* Lane packing against elements taken out by hand, and beat against lane */
static void check_lanes(void)
{
    const char *group = "lane and beat packing";
    uint64_t checks_before = check_count;
    uint64_t failures_before = failure_count;

    for (unsigned sample = 0; sample < LANE_SAMPLES; sample++) {
        unsigned opcode = (unsigned)(random_next() % OPCODES);
        unsigned width = (unsigned)(random_next() % 4);
        unsigned bits = vdiv_element_bits(width);
        uint64_t mask = vdiv_element_mask(width);
        uint64_t a[VDIV_LANES];
        uint64_t b[VDIV_LANES];
        uint64_t beat[VDIV_LANES];

        for (unsigned lane = 0; lane < VDIV_LANES; lane++) {
            a[lane] = 0;
            b[lane] = 0;
            for (unsigned element = 0; element < 64 / bits; element++) {
                a[lane] |= random_operand(width) << (element * bits);
                b[lane] |= random_operand(width) << (element * bits);
            }
        }

        vdiv_beat(opcode, width, a, b, beat);

        for (unsigned lane = 0; lane < VDIV_LANES; lane++) {
            uint64_t expected = 0;
            for (unsigned element = 0; element < 64 / bits; element++) {
                uint64_t a_element = (a[lane] >> (element * bits)) & mask;
                uint64_t b_element = (b[lane] >> (element * bits)) & mask;
                uint64_t result = width == VDIV_W_INT8
                    ? reference_int8(opcode, (unsigned)a_element, (unsigned)b_element)
                    : reference_wide(opcode, width, a_element, b_element);
                expected |= result << (element * bits);
            }
            compare(group, opcode, width, a[lane], b[lane], beat[lane], expected);
        }
    }

    report_group(group, checks_before, failures_before);
}

/* -----------------------------------------------------------------------------
 * Divide-by-zero flag
 * ----------------------------------------------------------------------------- */

static int model_flag(unsigned opcode, unsigned width, const uint64_t b[VDIV_LANES])
{
    int flag = vdiv_divide_by_zero(opcode, width, b);

    /* The planted fault also inverts the first flag that is checked */
    if (plant_flag_armed) {
        plant_flag_armed = 0;
        flag = !flag;
    }
    return flag;
}

/* An element is zero when every byte of it is zero */
static int reference_flag(unsigned opcode, unsigned width, const uint64_t b[VDIV_LANES])
{
    unsigned bytes = vdiv_element_bits(width) / 8;

    if (opcode > VDIV_OP_REM)
        return 0;

    for (unsigned lane = 0; lane < VDIV_LANES; lane++) {
        for (unsigned first = 0; first < 8; first += bytes) {
            int zero = 1;
            for (unsigned byte = first; byte < first + bytes; byte++)
                if (((b[lane] >> (8 * byte)) & 0xffu) != 0)
                    zero = 0;
            if (zero)
                return 1;
        }
    }
    return 0;
}

static void compare_flag(const char *group, const char *name, unsigned opcode, unsigned width,
                         const uint64_t b[VDIV_LANES], int got, int expected)
{
    check_count++;
    if (got == expected)
        return;

    failure_count++;
    if (failure_count <= REPORT_LIMIT) {
        printf("FAIL %s %s %s int%u b=", group, name, opcode_names[opcode & 7u],
               vdiv_element_bits(width));
        for (int lane = VDIV_LANES - 1; lane >= 0; lane--)
            printf("%016" PRIx64, b[lane]);
        printf(" got=%d expected=%d\n", got, expected);
    }
}

/* Every element nonzero, but with zero bytes wherever the width leaves room */
static void fill_nonzero(unsigned width, uint64_t b[VDIV_LANES])
{
    unsigned bits = vdiv_element_bits(width);
    unsigned bytes = bits / 8;

    for (unsigned lane = 0; lane < VDIV_LANES; lane++) {
        b[lane] = 0;
        for (unsigned element = 0; element < 64 / bits; element++) {
            unsigned byte = (lane + element) % bytes;
            b[lane] |= (UINT64_C(1) << (8 * byte)) << (element * bits);
        }
    }
}

/* Lane values whose zero elements depend on the width, set into lane 3 with
   every other lane nonzero at all widths */
static const struct {
    uint64_t lane;
    int zero[4];
} width_cases[] = {
    { UINT64_C(0x0101010101010001), { 1, 0, 0, 0 } },
    { UINT64_C(0x0101010100000101), { 1, 1, 0, 0 } },
    { UINT64_C(0x0000000001010101), { 1, 1, 1, 0 } },
    { UINT64_C(0x0000000100000000), { 1, 1, 1, 0 } },
    { UINT64_C(0x8000000000000000), { 1, 1, 1, 0 } },
    { UINT64_C(0x8080808080808080), { 0, 0, 0, 0 } },
    { UINT64_C(0x0000800000008000), { 1, 1, 0, 0 } },
    { UINT64_C(0x0000000000000000), { 1, 1, 1, 1 } },
};

static void check_flag_directed(void)
{
    const char *group = "divide-by-zero cases";
    uint64_t checks_before = check_count;
    uint64_t failures_before = failure_count;
    uint64_t b[VDIV_LANES];

    for (unsigned width = VDIV_W_INT8; width <= VDIV_W_INT64; width++) {
        unsigned bits = vdiv_element_bits(width);
        unsigned elements = 64 / bits;
        uint64_t mask = vdiv_element_mask(width);

        for (unsigned opcode = 0; opcode < OPCODES; opcode++) {
            int divides = opcode <= VDIV_OP_REM;

            fill_nonzero(width, b);
            compare_flag(group, "nonzero", opcode, width, b, model_flag(opcode, width, b), 0);

            /* One zero element, in each lane and each element position */
            for (unsigned lane = 0; lane < VDIV_LANES; lane++) {
                for (unsigned element = 0; element < elements; element++) {
                    fill_nonzero(width, b);
                    b[lane] &= ~(mask << (element * bits));
                    compare_flag(group, lane == 0 ? "lane 0" : lane == 7 ? "lane 7" : "one zero",
                                 opcode, width, b, model_flag(opcode, width, b), divides);
                }
            }

            for (unsigned lane = 0; lane < VDIV_LANES; lane++)
                b[lane] = 0;
            compare_flag(group, "all zero", opcode, width, b, model_flag(opcode, width, b), divides);

            /* MIN / -1 in every element: the divisor is -1, never zero */
            for (unsigned lane = 0; lane < VDIV_LANES; lane++)
                b[lane] = ~UINT64_C(0);
            compare_flag(group, "MIN / -1", opcode, width, b, model_flag(opcode, width, b), 0);

            for (unsigned index = 0; index < sizeof width_cases / sizeof width_cases[0]; index++) {
                for (unsigned lane = 0; lane < VDIV_LANES; lane++)
                    b[lane] = UINT64_C(0x0101010101010101);
                b[3] = width_cases[index].lane;
                compare_flag(group, "width bounds", opcode, width, b, model_flag(opcode, width, b),
                             divides && width_cases[index].zero[width]);
            }
        }
    }

    report_group(group, checks_before, failures_before);
}

/* Random divisors, each element zero with probability 1/64 */
static void check_flag_random(void)
{
    const char *group = "divide-by-zero random";
    uint64_t checks_before = check_count;
    uint64_t failures_before = failure_count;
    uint64_t b[VDIV_LANES];

    for (unsigned sample = 0; sample < FLAG_SAMPLES; sample++) {
        unsigned opcode = (unsigned)(random_next() % OPCODES);
        unsigned width = (unsigned)(random_next() % 4);
        unsigned bits = vdiv_element_bits(width);
        uint64_t mask = vdiv_element_mask(width);

        for (unsigned lane = 0; lane < VDIV_LANES; lane++) {
            b[lane] = 0;
            for (unsigned element = 0; element < 64 / bits; element++) {
                uint64_t value = random_operand(width);
                if (random_next() % 64 == 0)
                    value = 0;
                b[lane] |= (value & mask) << (element * bits);
            }
        }
        compare_flag(group, "random", opcode, width, b, model_flag(opcode, width, b),
                     reference_flag(opcode, width, b));
    }

    report_group(group, checks_before, failures_before);
}

/* -----------------------------------------------------------------------------
 * Main
 * ----------------------------------------------------------------------------- */

int main(int argc, char **argv)
{
    for (int i = 1; i < argc; i++) {
        if (strcmp(argv[i], "--plant") == 0) {
            plant_armed = 1;
            plant_flag_armed = 1;
        } else {
            fprintf(stderr, "usage: %s [--plant]\n", argv[0]);
            return 2;
        }
    }

    if (plant_armed)
        printf("planted fault: first checked result has bit 0 flipped, first checked flag inverted\n");

    check_int8_exhaustive();
    check_int16_sqrt_exhaustive();
    check_edge_pairs();
    check_random();
    check_square_boundaries();
    check_lanes();
    check_flag_directed();
    check_flag_random();

    printf("%-22s %10" PRIu64 " checks %6" PRIu64 " failures\n", "total",
           check_count, failure_count);

    if (check_count == 0 || failure_count != 0) {
        printf("MODEL CHECK FAILED\n");
        return 1;
    }
    printf("MODEL CHECK PASSED\n");
    return 0;
}
