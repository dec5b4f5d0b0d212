import re
import subprocess
import sys

if len(sys.argv) < 4 or sys.argv[2] != "--":
    print("usage: expect_failure.py PATTERN -- COMMAND...")
    sys.exit(2)

pattern = re.compile(sys.argv[1])
result = subprocess.run(sys.argv[3:], capture_output=True, text=True)
output = result.stdout + result.stderr
sys.stdout.write(output)

if result.returncode == 0:
    print(f"OWN CHECK TEST FAIL the check passed a bad input: {' '.join(sys.argv[3:])}")
    sys.exit(1)
if not pattern.search(output):
    print(f"OWN CHECK TEST FAIL the check failed without '{sys.argv[1]}'")
    sys.exit(1)
print(f"OWN CHECK TEST PASS failed as expected with '{sys.argv[1]}'")
