/* =============================================================================
 * gen_cases.c : writes the testbench vector files
 * ============================================================================= */
#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "vdiv_model.h"

#define MAX_PAIRS      4096
#define RANDOM_BEATS   300
#define WORKLOAD_BEATS 200
#define LINE_DIGITS    386

/* -----------------------------------------------------------------------------
 * Random source
 * ----------------------------------------------------------------------------- */

static uint64_t random_state;

static void random_seed(uint64_t seed)
{
    random_state = seed;
}

static uint64_t random_next(void)
{
    uint64_t z = (random_state += UINT64_C(0x9e3779b97f4a7c15));
    z = (z ^ (z >> 30)) * UINT64_C(0xbf58476d1ce4e5b9);
    z = (z ^ (z >> 27)) * UINT64_C(0x94d049bb133111eb);
    return z ^ (z >> 31);
}

static unsigned random_below(unsigned limit)
{
    return (unsigned)(random_next() % limit);
}

/* -----------------------------------------------------------------------------
 * Element values
 * ----------------------------------------------------------------------------- */

static uint64_t sign_bit(unsigned width)
{
    return UINT64_C(1) << (vdiv_element_bits(width) - 1);
}

/* Largest quotient that h radix-4 iterations reach with digits -2 to +2 */
static uint64_t digit_reach(unsigned width)
{
    return UINT64_C(0xaaaaaaaaaaaaaaaa) & vdiv_element_mask(width);
}

static uint64_t edge_value(unsigned width, unsigned index)
{
    uint64_t mask = vdiv_element_mask(width);
    uint64_t top = sign_bit(width);
    uint64_t values[] = {
        0, 1, 2, 3, mask, mask - 1, top, top + 1, top - 1, top - 2,
        digit_reach(width), digit_reach(width) + 1, mask >> 2, mask - 2
    };
    return values[index % (sizeof values / sizeof values[0])] & mask;
}

#define EDGE_VALUES 14

/* Operands biased toward edge values, with every leading-zero count likely */
static uint64_t random_operand(unsigned width)
{
    unsigned bits = vdiv_element_bits(width);
    uint64_t mask = vdiv_element_mask(width);
    uint64_t value = random_next() & mask;
    unsigned leading = random_below(bits);
    uint64_t normalized = (value >> leading) | (sign_bit(width) >> leading);

    switch (random_below(10)) {
    case 0:
    case 1:
        return value;
    case 2:
    case 3:
    case 4:
        return normalized;
    case 5:
        return ~normalized & mask;
    case 6:
    case 7:
        return edge_value(width, random_below(EDGE_VALUES));
    case 8:
        return value & 15u;
    default:
        return (mask - (value & 15u)) & mask;
    }
}

/* Nonzero divisors of either sign, leading-zero counts spread evenly */
static uint64_t random_divisor(unsigned width)
{
    unsigned bits = vdiv_element_bits(width);
    uint64_t mask = vdiv_element_mask(width);
    unsigned leading = random_below(bits);
    uint64_t value = (random_next() & mask) >> leading;

    value |= sign_bit(width) >> leading;
    if (random_below(2))
        value = (0 - value) & mask;
    return value;
}

/* -----------------------------------------------------------------------------
 * Beat packing and output
 * ----------------------------------------------------------------------------- */

struct pair {
    uint64_t a;
    uint64_t b;
};

struct group {
    unsigned opcode;
    unsigned width;
    unsigned count;
    struct pair pairs[MAX_PAIRS];
};

static struct group current;
static unsigned beat_count;

static void write_beat(FILE *out, unsigned opcode, unsigned width,
                       const uint64_t a[VDIV_LANES], const uint64_t b[VDIV_LANES])
{
    uint64_t result[VDIV_LANES];

    vdiv_beat(opcode, width, a, b, result);

    fprintf(out, "%x%x", opcode, width);
    for (int lane = VDIV_LANES - 1; lane >= 0; lane--)
        fprintf(out, "%016" PRIx64, a[lane]);
    for (int lane = VDIV_LANES - 1; lane >= 0; lane--)
        fprintf(out, "%016" PRIx64, b[lane]);
    for (int lane = VDIV_LANES - 1; lane >= 0; lane--)
        fprintf(out, "%016" PRIx64, result[lane]);
    fprintf(out, "\n");

    beat_count++;
}

static void group_start(unsigned opcode, unsigned width)
{
    current.opcode = opcode;
    current.width = width;
    current.count = 0;
}

static void group_add(uint64_t a, uint64_t b)
{
    uint64_t mask = vdiv_element_mask(current.width);

    if (current.count == MAX_PAIRS) {
        fprintf(stderr, "gen_cases: group of more than %d pairs\n", MAX_PAIRS);
        exit(1);
    }
    current.pairs[current.count].a = a & mask;
    current.pairs[current.count].b = b & mask;
    current.count++;
}

/* Element e of the beat goes to lane e / per_lane. A part-filled last beat is
   topped up from the start of the group, because zero padding would only add
   more divide-by-zero elements. */
static void group_write(FILE *out)
{
    unsigned bits = vdiv_element_bits(current.width);
    unsigned per_lane = 64 / bits;
    unsigned per_beat = per_lane * VDIV_LANES;
    unsigned beats = (current.count + per_beat - 1) / per_beat;

    for (unsigned beat = 0; beat < beats; beat++) {
        uint64_t a[VDIV_LANES] = {0};
        uint64_t b[VDIV_LANES] = {0};

        for (unsigned element = 0; element < per_beat; element++) {
            unsigned index = (beat * per_beat + element) % current.count;
            unsigned lane = element / per_lane;
            unsigned shift = (element % per_lane) * bits;
            a[lane] |= current.pairs[index].a << shift;
            b[lane] |= current.pairs[index].b << shift;
        }

        write_beat(out, current.opcode, current.width, a, b);
    }
}

static void shuffle_group(void)
{
    for (unsigned i = current.count; i > 1; i--) {
        unsigned j = random_below(i);
        struct pair swap = current.pairs[i - 1];
        current.pairs[i - 1] = current.pairs[j];
        current.pairs[j] = swap;
    }
}

static FILE *open_cases(const char *directory, const char *name)
{
    char path[4096];
    FILE *out;

    snprintf(path, sizeof path, "%s/%s", directory, name);
    out = fopen(path, "w");
    if (out == NULL) {
        perror(path);
        exit(1);
    }
    fprintf(out, "// generated by model/gen_cases.c, do not edit\n");
    beat_count = 0;
    return out;
}

static void close_cases(FILE *out, const char *name, int digits)
{
    fprintf(out, "f");
    for (int digit = 1; digit < digits; digit++)
        fputc('0', out);
    fprintf(out, "\n");

    if (fclose(out) != 0) {
        perror(name);
        exit(1);
    }
    printf("%-14s %4u beats\n", name, beat_count);
}

/* -----------------------------------------------------------------------------
 * Directed vectors
 * ----------------------------------------------------------------------------- */

/* All-ones and top-range dividends over a divisor of 1. Quotients above the
   radix-4 digit reach need the leading bit formed at engine load. */
static void directed_divisor_one(FILE *out, unsigned opcode, unsigned width)
{
    uint64_t mask = vdiv_element_mask(width);
    uint64_t reach = digit_reach(width);

    group_start(opcode, width);
    if (width == VDIV_W_INT8) {
        for (uint64_t a = 0; a <= mask; a++)
            group_add(a, 1);
    } else {
        for (uint64_t k = 0; k < 32; k++)
            group_add(mask - k, 1);
        for (uint64_t k = 0; k < 8; k++)
            group_add(reach - 2 + k, 1);
        for (uint64_t k = 0; k < 8; k++)
            group_add(sign_bit(width) - 2 + k, 1);
        for (unsigned k = 0; k < 32; k++)
            group_add(reach + 1 + random_next() % (mask - reach), 1);
        for (uint64_t k = 0; k < 16; k++)
            group_add(mask - k, 2 + k % 2);
    }
    group_write(out);
}

/* Signed overflow and its neighbours, in both signed operations */
static void directed_signed_overflow(FILE *out, unsigned opcode, unsigned width)
{
    uint64_t mask = vdiv_element_mask(width);
    uint64_t minimum = sign_bit(width);
    uint64_t minus_one = mask;

    group_start(opcode, width);
    group_add(minimum, minus_one);
    group_add(minimum, 1);
    group_add(minimum, minus_one - 1);
    group_add(minimum, 2);
    group_add(minimum + 1, minus_one);
    group_add(minimum, minimum);
    group_add(minus_one, minimum);
    group_add(minimum, minimum - 1);
    group_add(minimum - 1, minus_one);
    group_add(minimum - 1, 1);
    group_add(minimum - 1, minimum);
    group_add(minus_one, minus_one);
    group_add(minus_one, 1);
    group_add(0, minus_one);
    group_add(0, minimum);

    /* Sign pairs of small operands */
    for (int64_t a = -7; a <= 7; a += 7) {
        for (int64_t b = -3; b <= 3; b += 6) {
            group_add((uint64_t)a, (uint64_t)b);
            group_add((uint64_t)b, (uint64_t)a);
        }
    }
    group_write(out);
}

/* Every operation over a zero divisor */
static void directed_divide_by_zero(FILE *out, unsigned opcode, unsigned width)
{
    group_start(opcode, width);
    for (unsigned k = 0; k < EDGE_VALUES; k++)
        group_add(edge_value(width, k), 0);
    for (unsigned k = 0; k < 18; k++)
        group_add(random_operand(width), 0);
    group_write(out);
}

/* Radicands whose roots are past the radix-4 digit reach, with perfect squares
   and squares minus one across the range */
static void directed_square_root(FILE *out, unsigned width)
{
    unsigned half_bits = vdiv_element_bits(width) / 2;
    uint64_t mask = vdiv_element_mask(width);
    uint64_t root_max = mask >> half_bits;
    uint64_t root_reach = digit_reach(width) >> half_bits;

    group_start(VDIV_OP_SQRTU, width);
    if (width == VDIV_W_INT8) {
        for (uint64_t a = 0; a <= mask; a++)
            group_add(a, random_next());
    } else {
        for (uint64_t k = 0; k < 16; k++)
            group_add(mask - k, random_next());
        for (uint64_t k = 0; k < 16; k++) {
            uint64_t root = root_max - k;
            group_add(root * root, random_next());
            group_add(root * root - 1, random_next());
        }
        for (uint64_t root = root_reach - 2; root <= root_reach + 2; root++) {
            group_add(root * root, random_next());
            group_add(root * root - 1, random_next());
        }
        for (unsigned k = 0; k < 16; k++) {
            uint64_t root = root_reach + 1 + random_next() % (root_max - root_reach);
            group_add(root * root, random_next());
            group_add(root * root - 1, random_next());
            group_add(root * root + random_next() % (2 * root + 1), random_next());
        }
        for (unsigned shift = 0; shift < half_bits; shift++) {
            uint64_t root = UINT64_C(1) << shift;
            group_add(root * root, random_next());
            group_add(root * root - 1, random_next());
        }
        for (uint64_t a = 0; a < 4; a++)
            group_add(a, random_next());
    }
    group_write(out);
}

static void directed_illegal(FILE *out, unsigned opcode, unsigned width)
{
    group_start(opcode, width);
    group_add(sign_bit(width), vdiv_element_mask(width));
    group_add(vdiv_element_mask(width), 0);
    for (unsigned k = 0; k < 30; k++)
        group_add(random_operand(width), random_operand(width));
    group_write(out);
}

/* Special and ordinary elements scattered over the lanes of one beat */
static void directed_mixed(FILE *out, unsigned opcode, unsigned width)
{
    unsigned per_beat = 64 / vdiv_element_bits(width) * VDIV_LANES;
    uint64_t mask = vdiv_element_mask(width);

    group_start(opcode, width);
    for (unsigned k = 0; k < per_beat; k++) {
        uint64_t a = random_operand(width);
        uint64_t b = random_divisor(width);
        switch (random_below(8)) {
        case 0:
            b = 0;
            break;
        case 1:
            a = sign_bit(width);
            b = mask;
            break;
        case 2:
            b = 1;
            break;
        case 3:
            b = a;
            break;
        default:
            break;
        }
        group_add(a, b);
    }
    shuffle_group();
    group_write(out);
}

static void write_directed(const char *directory)
{
    FILE *out = open_cases(directory, "directed.hex");

    random_seed(UINT64_C(0x5644000000000001));

    for (unsigned width = VDIV_W_INT8; width <= VDIV_W_INT64; width++) {
        directed_divisor_one(out, VDIV_OP_DIVU, width);
        directed_divisor_one(out, VDIV_OP_REMU, width);
        directed_signed_overflow(out, VDIV_OP_DIV, width);
        directed_signed_overflow(out, VDIV_OP_REM, width);
        for (unsigned opcode = VDIV_OP_DIVU; opcode <= VDIV_OP_SQRTU; opcode++)
            directed_divide_by_zero(out, opcode, width);
        directed_square_root(out, width);
        for (unsigned opcode = 5; opcode <= 7; opcode++)
            directed_illegal(out, opcode, width);
        for (unsigned opcode = VDIV_OP_DIVU; opcode <= VDIV_OP_REM; opcode++)
            directed_mixed(out, opcode, width);
    }

    close_cases(out, "directed.hex", LINE_DIGITS);
}

/* -----------------------------------------------------------------------------
 * Random and workload vectors
 * ----------------------------------------------------------------------------- */

static void write_random_beat(FILE *out, unsigned opcode, unsigned width)
{
    unsigned bits = vdiv_element_bits(width);
    uint64_t a[VDIV_LANES] = {0};
    uint64_t b[VDIV_LANES] = {0};

    for (unsigned lane = 0; lane < VDIV_LANES; lane++) {
        for (unsigned shift = 0; shift < 64; shift += bits) {
            uint64_t divisor = random_below(4) ? random_divisor(width) : random_operand(width);
            a[lane] |= random_operand(width) << shift;
            b[lane] |= divisor << shift;
        }
    }
    write_beat(out, opcode, width, a, b);
}

static void write_random(const char *directory)
{
    FILE *out = open_cases(directory, "random.hex");

    random_seed(UINT64_C(0x5644000000000002));

    for (unsigned beat = 0; beat < RANDOM_BEATS; beat++) {
        unsigned choice = random_below(32);
        unsigned opcode = choice < 2 ? 5 + random_below(3) : choice % 5;
        write_random_beat(out, opcode, random_below(4));
    }

    close_cases(out, "random.hex", LINE_DIGITS);
}

static void write_workload(const char *directory)
{
    FILE *out = open_cases(directory, "workload.hex");

    random_seed(UINT64_C(0x5644000000000003));

    for (unsigned beat = 0; beat < WORKLOAD_BEATS; beat++)
        write_random_beat(out, random_below(4), VDIV_W_INT64);

    close_cases(out, "workload.hex", LINE_DIGITS);
}

/* -----------------------------------------------------------------------------
 * Divide-by-zero vectors
 * ----------------------------------------------------------------------------- */

/* As write_beat, with the beat's STATUS.divide_by_zero as a first digit */
static void write_flagged_beat(FILE *out, unsigned opcode, unsigned width,
                               const uint64_t a[VDIV_LANES], const uint64_t b[VDIV_LANES])
{
    fprintf(out, "%x", vdiv_divide_by_zero(opcode, width, b));
    write_beat(out, opcode, width, a, b);
}

static void random_dividends(unsigned width, uint64_t a[VDIV_LANES])
{
    unsigned bits = vdiv_element_bits(width);

    for (unsigned lane = 0; lane < VDIV_LANES; lane++) {
        a[lane] = 0;
        for (unsigned shift = 0; shift < 64; shift += bits)
            a[lane] |= random_operand(width) << shift;
    }
}

/* Every divisor nonzero, with zero bytes wherever the width leaves room */
static void nonzero_divisors(unsigned width, uint64_t b[VDIV_LANES])
{
    unsigned bits = vdiv_element_bits(width);
    unsigned bytes = bits / 8;

    for (unsigned lane = 0; lane < VDIV_LANES; lane++) {
        b[lane] = 0;
        for (unsigned element = 0; element < 64 / bits; element++) {
            unsigned byte = (lane + element + random_below(bytes)) % bytes;
            uint64_t value = (random_next() & 0xffu) | 1u;
            b[lane] |= (value << (8 * byte)) << (element * bits);
        }
    }
}

/* Nonzero divisors with one zero element, in the given lane */
static void one_zero_divisor(unsigned width, unsigned lane, unsigned element,
                             uint64_t b[VDIV_LANES])
{
    unsigned bits = vdiv_element_bits(width);

    nonzero_divisors(width, b);
    b[lane] &= ~(vdiv_element_mask(width) << (element * bits));
}

/* Lane 3 values whose zero elements depend on the width */
static const uint64_t width_bounds[] = {
    UINT64_C(0x0101010101010001),
    UINT64_C(0x0101010100000101),
    UINT64_C(0x0000000001010101),
    UINT64_C(0x8000000000000000)
};

static void write_zero(const char *directory)
{
    FILE *out = open_cases(directory, "zero.hex");
    uint64_t a[VDIV_LANES];
    uint64_t b[VDIV_LANES];

    random_seed(UINT64_C(0x5644000000000004));

    for (unsigned width = VDIV_W_INT8; width <= VDIV_W_INT64; width++) {
        unsigned elements = 64 / vdiv_element_bits(width);

        /* Each divide opcode with one zero element in lane 0 or lane 7, then
           a beat with none */
        for (unsigned opcode = VDIV_OP_DIVU; opcode <= VDIV_OP_REM; opcode++) {
            unsigned lane = (opcode + width) % 2 ? 7 : 0;
            unsigned element = lane == 0 ? 0 : elements - 1;
            if (opcode == VDIV_OP_REMU)
                element = random_below(elements);
            random_dividends(width, a);
            one_zero_divisor(width, lane, element, b);
            write_flagged_beat(out, opcode, width, a, b);
            random_dividends(width, a);
            nonzero_divisors(width, b);
            write_flagged_beat(out, opcode, width, a, b);
        }

        /* SQRTU and the illegal opcodes over zero divisors */
        for (unsigned opcode = VDIV_OP_SQRTU; opcode <= 7; opcode++) {
            random_dividends(width, a);
            for (unsigned lane = 0; lane < VDIV_LANES; lane++)
                b[lane] = 0;
            write_flagged_beat(out, opcode, width, a, b);
        }

        /* MIN / -1 in every element */
        for (unsigned opcode = VDIV_OP_DIV; opcode <= VDIV_OP_REM; opcode += 2) {
            for (unsigned lane = 0; lane < VDIV_LANES; lane++) {
                a[lane] = 0;
                for (unsigned element = 0; element < elements; element++)
                    a[lane] |= sign_bit(width) << (element * vdiv_element_bits(width));
                b[lane] = ~UINT64_C(0);
            }
            write_flagged_beat(out, opcode, width, a, b);
        }

        /* The same lane values at every width */
        for (unsigned index = 0; index < sizeof width_bounds / sizeof width_bounds[0]; index++) {
            random_dividends(width, a);
            for (unsigned lane = 0; lane < VDIV_LANES; lane++)
                b[lane] = UINT64_C(0x0101010101010101);
            b[3] = width_bounds[index];
            write_flagged_beat(out, index % 4, width, a, b);
        }
    }

    /* One zero element in each lane in turn, each followed by a beat with none */
    for (unsigned lane = 0; lane < VDIV_LANES; lane++) {
        unsigned width = lane % 4;
        unsigned elements = 64 / vdiv_element_bits(width);
        random_dividends(width, a);
        one_zero_divisor(width, lane, (lane * 5) % elements, b);
        write_flagged_beat(out, (lane + 1) % 4, width, a, b);
        random_dividends(width, a);
        nonzero_divisors(width, b);
        write_flagged_beat(out, lane % 4, width, a, b);
    }

    close_cases(out, "zero.hex", LINE_DIGITS + 1);
}

int main(int argc, char **argv)
{
    if (argc != 2 && argc != 3) {
        fprintf(stderr, "usage: %s OUTPUT_DIRECTORY [ECO_DIRECTORY]\n", argv[0]);
        return 2;
    }

    write_directed(argv[1]);
    write_random(argv[1]);
    write_workload(argv[1]);
    if (argc == 3)
        write_zero(argv[2]);
    return 0;
}
