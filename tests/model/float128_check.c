/* Binary128 sum, difference and product with the compiler's __float128 */

#include <stdio.h>
#include <string.h>

typedef unsigned __int128 bits128;

static int parse_hex(const char *text, bits128 *value)
{
    bits128 result = 0;
    int digits = 0;

    for (; *text; text++) {
        int nibble;
        if (*text >= '0' && *text <= '9')
            nibble = *text - '0';
        else if (*text >= 'a' && *text <= 'f')
            nibble = *text - 'a' + 10;
        else if (*text >= 'A' && *text <= 'F')
            nibble = *text - 'A' + 10;
        else
            return 0;
        result = (result << 4) | (bits128)nibble;
        digits++;
    }
    *value = result;
    return digits == 32;
}

static void print_hex(bits128 value)
{
    unsigned long long high = (unsigned long long)(value >> 64);
    unsigned long long low = (unsigned long long)value;

    printf("%016llx%016llx", high, low);
}

static bits128 to_bits(__float128 number)
{
    bits128 value;

    memcpy(&value, &number, sizeof value);
    return value;
}

int main(void)
{
    char first[64];
    char second[64];
    long line = 0;

    while (scanf("%63s %63s", first, second) == 2) {
        bits128 a_bits;
        bits128 b_bits;
        __float128 a;
        __float128 b;

        line++;
        if (!parse_hex(first, &a_bits) || !parse_hex(second, &b_bits)) {
            fprintf(stderr, "float128_check: bad operand on line %ld\n", line);
            return 2;
        }
        memcpy(&a, &a_bits, sizeof a);
        memcpy(&b, &b_bits, sizeof b);

        /* Print a + b, a - b and a * b */
        print_hex(to_bits(a + b));
        putchar(' ');
        print_hex(to_bits(a - b));
        putchar(' ');
        print_hex(to_bits(a * b));
        putchar('\n');
    }
    return 0;
}
