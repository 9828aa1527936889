Coverage
========

``signoff run signoff/garrya_hsu.toml --only coverage`` on commit 4006018,
with the eleven testbench runs, gave::

    pass lines: 98.964 % (at least 90), 1719 of 1737 covered
    pass branches: 98.196 % (at least 90), 871 of 887 covered
    figures: lines_percent=98.964 branches_percent=98.196

No exclusion was needed. The uncovered lines and branches are listed by the
check in its ``coverage/uncovered.txt``. Among them are a case arm of the APB
unit and three conditions of the cap stream. From this run on, coverage is
part of the CI command.
