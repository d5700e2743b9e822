# four-state run of the testbench's reset test
TB_FOUR_STATE_RUN = poppy sim --threads 4 --seed 1 --timescale 1ns/1ps --top
