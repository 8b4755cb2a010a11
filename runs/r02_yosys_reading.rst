=========================
R02 RTL as Yosys reads it
=========================

The first run of the signoff mutant check failed before drawing a mutant, because the bench's basic run did not pass
on the RTL as Yosys reads it, while all twelve runs passed with Verilator reading the RTL.

::

   ERROR mutants      0 of 1 items passed, 43 s
           error run: with no mutant on, run test=basic of vct_tb does not pass on the RTL as Yosys reads it:
           BENCH FAIL after 25 errors ... basic tree: not idle after 40000 cycles

Swapping one module at a time for its Yosys-written copy showed that only the pseudo-LRU store differed. Its write word
was built with an indexed part-select as the target (``write_word[7*write_set[2:0] +: 7] = ...``). Yosys writes that
back as a select with a negative base, which Verilator reads as zero, so every PLRU touch outside slot 0 of a word was
lost and other victims were chosen. The word is now built by a shift. With that change all twelve runs pass on both
readings, and the mutant check caught 27 of 30 and 18 of 20 mutants. After new tests for the five survivors it caught
30 of 30 and 20 of 20 (signoff run of the function group, build/signoff/fn2).
