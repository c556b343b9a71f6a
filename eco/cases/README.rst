==============================================================================
README.rst : divide-by-zero vectors of release 1.3
==============================================================================

1 File
------

``zero.hex`` holds operand beats with the STATUS.divide_by_zero flag that the C model in model/ gives for each. The divide_by_zero run of the patched testbench sends every beat, checks its result like any other, and reads STATUS after each beat that sets the bit and after each group of beats that do not. The file is generated, never edited by hand.

The beats are listed below for each width, followed by eight beats that put one zero divisor into each lane in turn, each with a beat without one.

=========================  ===================================================
Beats                      Divisors
=========================  ===================================================
DIVU, DIV, REMU, REM       one zero element in lane 0 or lane 7, then a beat
                           whose elements are all nonzero but hold zero bytes
SQRTU, opcodes 5 to 7      every divisor zero, which sets nothing
DIV, REM                   -1 in every element, against MIN dividends
width bounds               lane 3 values that hold a zero element at the
                           narrower widths only, such as 0x0101010101010001
=========================  ===================================================

2 Line format
-------------

The first line is a // comment. Every other line is one beat of 387 hex digits, the line format of tests/cases/README.rst with one digit in front. The fields are given below.

===========  ===========  ================================================
Bits         Hex digits   Field
===========  ===========  ================================================
1547:1544    1            divide_by_zero flag, 0 or 1
1543:1540    1            opcode
1539:1536    1            width
1535:1024    128          op_a
1023:512     128          op_b
511:0        128          expected result
===========  ===========  ================================================

A line whose first digit is F ends the file.

3 Regeneration
--------------

The file is written by ``make eco-cases``, which runs ``build/model/gen_cases tests/cases eco/cases``. The second folder is optional, and the files of tests/cases come out byte-identical with or without it. The file has its own fixed seed. ``make model-check`` checks the flag function of the model against a byte-wise reference.
