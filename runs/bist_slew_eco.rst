Memory BIST on the final netlist (run slew-eco)
===============================================

Written by ``scripts/bist_record.py`` from the gate simulation of the final netlist by the sign-off gatesim check, with its logs in ``build/signoff/svm_slice/gatesim/final``. Each bank's status is the BIST_STATUS register read over AXI4-Lite after the test. The cycles run from the START write to the cycle in which in_ready and rd_req_ready are high again. Paths are given from the project root, where the command lines run.

Netlist
-------

- Database: ``build/flow/results/asap7/svm_slice/base/6_final.odb``
- Netlist written from it: ``build/signoff/svm_slice/layout/final.v`` (sha256 ``8d0f4cf03942c69f29b07d72ac65994a9d07be9648b42db59dca4104ea6a68db``)
- Flattened netlist simulated: ``build/signoff/svm_slice/gatesim/final/flat.sv`` (sha256 ``0a105c3fa6958008c28acdcc2e92c0e897eb6396882f7a33e0e2882669165566``)
- Testbench binary: ``build/signoff/svm_slice/gatesim/final/obj/bench``
- Commit: ``3065f40``, with uncommitted changes to tracked files, when this record was written

Fault-free run
--------------

Bench entry ``+test=bist +seed=5``.

Planted fault: none.

========  ===========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ========  ======
Start     BIST_STATUS  Bank 0  Bank 1  Bank 2  Bank 3  Bank 4  Bank 5  Bank 6  Bank 7  Failed  Elements  Cycles
========  ===========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ========  ======
all ones  0000000a     pass    pass    pass    pass    pass    pass    pass    pass    none    6         2585
random 1  0000000a     pass    pass    pass    pass    pass    pass    pass    pass    none    6         2585
random 2  0000000a     pass    pass    pass    pass    pass    pass    pass    pass    none    6         2585
random 3  0000000a     pass    pass    pass    pass    pass    pass    pass    pass    none    6         2585
========  ===========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ========  ======

Command lines:

::

    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist +seed=5 +period_ns=0.941 +verilator+rand+reset+1
    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist +seed=5 +period_ns=0.941 +verilator+rand+reset+2 +verilator+seed+1
    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist +seed=5 +period_ns=0.941 +verilator+rand+reset+2 +verilator+seed+2
    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist +seed=5 +period_ns=0.941 +verilator+rand+reset+2 +verilator+seed+3

Stuck-bit run 1
---------------

Bench entry ``+test=bist_fault +sram_stuck_bit=77 +sram_stuck_value=0 +sram_stuck_path=g_bank[5] +sram_coupling_aggressor=181 +sram_coupling_victim=180 +sram_coupling_bit=9 +sram_coupling_path=g_bank[2]``.

Planted fault: bit 77 of every word stuck at 0 in bank 5; bit 9 of word 180 set to 1 when it rises in word 181, in bank 2.

========  ===========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ========  ======
Start     BIST_STATUS  Bank 0  Bank 1  Bank 2  Bank 3  Bank 4  Bank 5  Bank 6  Bank 7  Failed  Elements  Cycles
========  ===========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ========  ======
all ones  0000240e     pass    pass    fail    pass    pass    fail    pass    pass    2 5     6         2582
random 1  0000240e     pass    pass    fail    pass    pass    fail    pass    pass    2 5     6         2582
random 2  0000240e     pass    pass    fail    pass    pass    fail    pass    pass    2 5     6         2582
random 3  0000240e     pass    pass    fail    pass    pass    fail    pass    pass    2 5     6         2582
========  ===========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ========  ======

Command lines:

::

    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist_fault +sram_stuck_bit=77 +sram_stuck_value=0 '+sram_stuck_path=g_bank[5]' +sram_coupling_aggressor=181 +sram_coupling_victim=180 +sram_coupling_bit=9 '+sram_coupling_path=g_bank[2]' +period_ns=0.941 +verilator+rand+reset+1
    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist_fault +sram_stuck_bit=77 +sram_stuck_value=0 '+sram_stuck_path=g_bank[5]' +sram_coupling_aggressor=181 +sram_coupling_victim=180 +sram_coupling_bit=9 '+sram_coupling_path=g_bank[2]' +period_ns=0.941 +verilator+rand+reset+2 +verilator+seed+1
    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist_fault +sram_stuck_bit=77 +sram_stuck_value=0 '+sram_stuck_path=g_bank[5]' +sram_coupling_aggressor=181 +sram_coupling_victim=180 +sram_coupling_bit=9 '+sram_coupling_path=g_bank[2]' +period_ns=0.941 +verilator+rand+reset+2 +verilator+seed+2
    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist_fault +sram_stuck_bit=77 +sram_stuck_value=0 '+sram_stuck_path=g_bank[5]' +sram_coupling_aggressor=181 +sram_coupling_victim=180 +sram_coupling_bit=9 '+sram_coupling_path=g_bank[2]' +period_ns=0.941 +verilator+rand+reset+2 +verilator+seed+3

Stuck-bit run 2
---------------

Bench entry ``+test=bist_fault +sram_stuck_bit=100 +sram_stuck_value=1``.

Planted fault: bit 100 of every word stuck at 1 in banks 0 1 2 3 4 5 6 7.

========  ===========  ======  ======  ======  ======  ======  ======  ======  ======  ===============  ========  ======
Start     BIST_STATUS  Bank 0  Bank 1  Bank 2  Bank 3  Bank 4  Bank 5  Bank 6  Bank 7  Failed           Elements  Cycles
========  ===========  ======  ======  ======  ======  ======  ======  ======  ======  ===============  ========  ======
all ones  0000ff0e     fail    fail    fail    fail    fail    fail    fail    fail    0 1 2 3 4 5 6 7  6         2582
random 1  0000ff0e     fail    fail    fail    fail    fail    fail    fail    fail    0 1 2 3 4 5 6 7  6         2582
random 2  0000ff0e     fail    fail    fail    fail    fail    fail    fail    fail    0 1 2 3 4 5 6 7  6         2582
random 3  0000ff0e     fail    fail    fail    fail    fail    fail    fail    fail    0 1 2 3 4 5 6 7  6         2582
========  ===========  ======  ======  ======  ======  ======  ======  ======  ======  ===============  ========  ======

Command lines:

::

    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist_fault +sram_stuck_bit=100 +sram_stuck_value=1 +period_ns=0.941 +verilator+rand+reset+1
    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist_fault +sram_stuck_bit=100 +sram_stuck_value=1 +period_ns=0.941 +verilator+rand+reset+2 +verilator+seed+1
    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist_fault +sram_stuck_bit=100 +sram_stuck_value=1 +period_ns=0.941 +verilator+rand+reset+2 +verilator+seed+2
    prlimit --fsize=50000000 --core=0 --stack=1000000000 build/signoff/svm_slice/gatesim/final/obj/bench +verilator+seed+1 +test=bist_fault +sram_stuck_bit=100 +sram_stuck_value=1 +period_ns=0.941 +verilator+rand+reset+2 +verilator+seed+3
