# Runs

Each row is a run that decided something. Layout columns stay empty until the
design is placed.

| Run | Commit | Stage reached | WNS ns | TNS ns | Hold ns | Overflow | DRC | Area um2 | Result |
|---|---|---|---|---|---|---|---|---|---|
| f01-function | cec06bf | RTL bench | - | - | - | - | - | - | 8 of 8 bench runs pass; replay_cycles 40,920 |
| p01-place | 17b3f18 + flow | global and detailed placement | -0.27 | -6.65 | -0.75 | 5.54% tiles | - | 938,000 cells | 66% utilization; 64,117 cells |
| m01-murphi | cec06bf | protocol models | - | - | - | - | - | - | both models pass; 2-word serializer buffer shown short |

Records: `f01-function.rst`, `m01-murphi.rst`, `p01-place.rst`.
