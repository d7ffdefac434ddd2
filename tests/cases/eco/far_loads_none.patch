# No load of lk_addr[2] lies 1000 um from its port, so the stage must stop
select far loads lk_addr[2] -beyond 1000
disconnect @far
