# det_valid loses its reset value and is unknown until the first clock after reset.
/^ *det_valid <= 1'b0;$/d
