#!/bin/bash
# the engine's stock tree misses its share, a balanced range passes, and an unread line fails
set -u
check=flow/scripts/clock_shares.py
work=$(mktemp -d)
trap 'rm -rf $work' EXIT
status=0

if python3 $check engine tests/flow/clock_range_stock.txt > $work/stock.txt; then
  echo "clock_shares_test FAIL the stock tree's range passed"
  status=1
fi

printf 'slow 0.280 flops 0.270 0.295 srams 0.268 0.284\nfast 0.200 flops 0.192 0.212 srams 0.190 0.203\n' > $work/good.txt
if ! python3 $check engine $work/good.txt > $work/good.out; then
  echo "clock_shares_test FAIL a balanced range missed"
  cat $work/good.out
  status=1
fi

printf 'slow 0.280 flops 0.270 0.295 srams 0.268 0.284\nfast 0.200 flops 0.192\n' > $work/cut.txt
if python3 $check engine $work/cut.txt > $work/cut.out; then
  echo "clock_shares_test FAIL a cut line was read"
  status=1
fi

head -n 1 $work/good.txt > $work/one.txt
if python3 $check engine $work/one.txt > $work/one.out; then
  echo "clock_shares_test FAIL a missing corner passed"
  status=1
fi

[ $status -eq 0 ] && echo "clock_shares_test PASS"
exit $status
