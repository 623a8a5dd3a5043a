# SPEED GRADE
# Every bound and budget that follows the core clock, at both levels, is
# derived from this period. The fabric and shift clocks do not change with
# the grade.
set core_period 1000
set fabric_period 2222
set shift_period 5000
