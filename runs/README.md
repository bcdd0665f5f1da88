# Runs

| Run | Level | Stage reached | WNS | TNS | Hold | Overflow | DRC | Area | Commit |
|---|---|---|---|---|---|---|---|---|---|

No flow run has been made yet.
