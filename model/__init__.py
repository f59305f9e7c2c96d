# DAB mode I reference model
import os

# Pin the numerical libraries to one thread, to share the machine
for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_variable] = "1"
