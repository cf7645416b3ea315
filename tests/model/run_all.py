import os
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_cases                                           # noqa: E402
import check_jones                                           # noqa: E402
import check_tracker                                         # noqa: E402
import check_transform                                       # noqa: E402
import check_twiddle                                         # noqa: E402

CHECKS = (check_twiddle, check_transform, check_jones, check_tracker, check_cases)


def main():
    passed = failed = 0
    for check in CHECKS:
        began = time.time()
        try:
            check.main()
        except Exception:
            traceback.print_exc()
            failed += 1
            print("FAIL %s" % check.__name__)
        else:
            passed += 1
            print("pass %s (%.1f s)" % (check.__name__, time.time() - began))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
