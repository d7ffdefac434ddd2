# ============================================================================
# verdict.sh : gate check summaries of one testbench run
# ============================================================================

# gate_verdict LOG GATES prints why the run's gate checks failed and returns
# 1, or prints what they checked and returns 0. GATES is the number of clock
# gate instances in the RTL. A summary line that does not parse fails.
gate_verdict() {
  local log=$1 gates=$2 line
  local idle='^GATE IDLE run [^ ]+: gates found F1 ([0-9]+) fill pipeline ([0-9]+), ([0-9]+) idle cycles checked, ([0-9]+) violations$'
  local reset='^GATE RESET run [^ ]+: ([0-9]+) gates found, ([0-9]+) on clk, ([0-9]+) reset cycles checked, ([0-9]+) violations$'

  # Idle rule
  line=$(grep -m1 '^GATE IDLE run ' "$log" || true)
  if [[ -z $line ]]; then
    echo "the run ended without the idle check's summary ($(tail -1 "$log"))"
    return 1
  fi
  if ! [[ $line =~ $idle ]]; then
    echo "unparsed idle summary: $line"
    return 1
  fi
  local f1=${BASH_REMATCH[1]} fill=${BASH_REMATCH[2]}
  idle_cycles=${BASH_REMATCH[3]}
  local idle_violations=${BASH_REMATCH[4]}

  # Reset rule
  line=$(grep -m1 '^GATE RESET run ' "$log" || true)
  if [[ -z $line ]]; then
    echo "the run ended without the reset check's summary ($(tail -1 "$log"))"
    return 1
  fi
  if ! [[ $line =~ $reset ]]; then
    echo "unparsed reset summary: $line"
    return 1
  fi
  local found=${BASH_REMATCH[1]} on_clk=${BASH_REMATCH[2]}
  reset_cycles=${BASH_REMATCH[3]}
  local reset_violations=${BASH_REMATCH[4]}

  # Rules
  if [[ $f1 -ne 1 || $fill -ne 1 ]]; then
    echo "the probe found $f1 F1 gates and $fill fill pipeline gates, not one of each"
    return 1
  fi
  if [[ $found -ne $gates ]]; then
    echo "the probe found $found clock gates, the RTL has $gates"
    return 1
  fi
  if [[ $on_clk -ne $found ]]; then
    echo "$((found - on_clk)) of $found clock gates are not on clk"
    return 1
  fi
  if [[ $idle_violations -gt 0 ]]; then
    echo "$idle_violations violations of the idle rule, the first being"
    grep -m1 '^GATE IDLE clk cycle' "$log" | sed 's/^GATE IDLE /        /'
    return 1
  fi
  if [[ $reset_cycles -eq 0 ]]; then
    echo "no cycle with clk in reset was checked"
    return 1
  fi
  if [[ $reset_violations -gt 0 ]]; then
    echo "$reset_violations violations of the reset rule, the first being"
    grep -m1 '^GATE RESET clk cycle' "$log" | sed 's/^GATE RESET /        /'
    return 1
  fi
  echo "$idle_cycles idle and $reset_cycles reset cycles checked"
}
