# The scan input of the partition's first scan flop is tied low, which cuts its
# chain in two.
0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/
