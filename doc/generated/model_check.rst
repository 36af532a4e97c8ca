.. written by scripts/model_check_table.py from the model checks of run r4

==============  ===============  ==============  ======  ==========  ==========  ===============  ======
group           check            clock           corner  model (ns)  block (ns)  difference (ns)  result
==============  ===============  ==============  ======  ==========  ==========  ===============  ======
capture in      hold             ``clk_sample``  slow    1.501       1.501       +0.000           pass
capture in      hold             ``clk_sample``  typ     0.984       0.984       +0.000           pass
capture in      hold             ``clk_sample``  fast    0.694       0.694       +0.000           pass
capture in      setup            ``clk_sample``  slow    -0.807      -0.807      -0.000           pass
capture in      setup            ``clk_sample``  typ     -0.557      -0.557      +0.000           pass
capture in      setup            ``clk_sample``  fast    -0.426      -0.426      -0.000           pass
replay start    hold             ``clk_sample``  slow    1.007       1.007       +0.000           pass
replay start    hold             ``clk_sample``  typ     0.848       0.848       +0.000           pass
replay start    hold             ``clk_sample``  fast    0.705       0.705       +0.000           pass
replay start    setup            ``clk_sample``  slow    -0.859      -0.859      +0.000           pass
replay start    setup            ``clk_sample``  typ     -0.762      -0.762      +0.000           pass
replay start    setup            ``clk_sample``  fast    -0.666      -0.666      +0.000           pass
DAC out         clock to output  ``clk_sample``  slow    3.340       3.341       -0.002           pass
DAC out         clock to output  ``clk_sample``  typ     2.275       2.276       -0.001           pass
DAC out         clock to output  ``clk_sample``  fast    1.643       1.643       -0.001           pass
rec stream in   hold             ``clk_sample``  slow    1.469       1.469       +0.000           pass
rec stream in   hold             ``clk_sample``  typ     1.052       1.052       +0.000           pass
rec stream in   hold             ``clk_sample``  fast    0.803       0.803       +0.000           pass
rec stream in   setup            ``clk_sample``  slow    0.173       0.173       +0.000           pass
rec stream in   setup            ``clk_sample``  typ     -0.056      -0.056      +0.000           pass
rec stream in   setup            ``clk_sample``  fast    -0.165      -0.165      +0.000           pass
rec stream out  clock to output  ``clk_sample``  slow    3.841       3.843       -0.002           pass
rec stream out  clock to output  ``clk_sample``  typ     2.512       2.514       -0.002           pass
rec stream out  clock to output  ``clk_sample``  fast    1.740       1.742       -0.002           pass
rpl stream in   hold             ``clk_sample``  slow    1.556       1.556       -0.000           pass
rpl stream in   hold             ``clk_sample``  typ     1.107       1.107       +0.000           pass
rpl stream in   hold             ``clk_sample``  fast    0.840       0.840       +0.000           pass
rpl stream in   setup            ``clk_sample``  slow    0.457       0.457       +0.000           pass
rpl stream in   setup            ``clk_sample``  typ     0.117       0.117       -0.000           pass
rpl stream in   setup            ``clk_sample``  fast    -0.060      -0.060      +0.000           pass
rpl stream out  clock to output  ``clk_sample``  slow    3.346       3.347       -0.000           pass
rpl stream out  clock to output  ``clk_sample``  typ     2.216       2.216       -0.000           pass
rpl stream out  clock to output  ``clk_sample``  fast    1.565       1.565       -0.000           pass
APB in          hold             ``apb_pclk``    slow    0.353       0.353       +0.000           pass
APB in          hold             ``apb_pclk``    typ     0.252       0.252       +0.000           pass
APB in          hold             ``apb_pclk``    fast    0.189       0.189       +0.000           pass
APB in          setup            ``apb_pclk``    slow    3.441       3.441       +0.000           pass
APB in          setup            ``apb_pclk``    typ     1.925       1.925       +0.000           pass
APB in          setup            ``apb_pclk``    fast    1.111       1.111       -0.000           pass
APB out         clock to output  ``apb_pclk``    slow    1.820       1.822       -0.003           pass
APB out         clock to output  ``apb_pclk``    typ     1.149       1.151       -0.003           pass
APB out         clock to output  ``apb_pclk``    fast    0.762       0.764       -0.003           pass
JTAG in         hold             ``jtag_tck``    slow    0.104       0.104       +0.000           pass
JTAG in         hold             ``jtag_tck``    typ     0.102       0.102       +0.000           pass
JTAG in         hold             ``jtag_tck``    fast    0.100       0.100       +0.000           pass
JTAG in         setup            ``jtag_tck``    slow    3.526       3.526       +0.000           pass
JTAG in         setup            ``jtag_tck``    typ     2.114       2.114       +0.000           pass
JTAG in         setup            ``jtag_tck``    fast    1.292       1.292       -0.000           pass
JTAG out        clock to output  ``jtag_tck``    slow    2.194       2.196       -0.002           pass
JTAG out        clock to output  ``jtag_tck``    typ     1.422       1.423       -0.002           pass
JTAG out        clock to output  ``jtag_tck``    fast    0.971       0.973       -0.002           pass
resets          setup            ``apb_pclk``    slow    0.172       0.172       +0.000           pass
resets          setup            ``apb_pclk``    typ     0.068       0.068       +0.000           pass
resets          setup            ``apb_pclk``    fast    0.020       0.020       +0.000           pass
resets          setup            ``clk_sample``  slow    -1.500      -1.500      +0.000           pass
resets          setup            ``clk_sample``  typ     -1.109      -1.109      +0.000           pass
resets          setup            ``clk_sample``  fast    -0.855      -0.855      +0.000           pass
test ports      untimed          ``-``           slow    -           -           -                pass
test ports      untimed          ``-``           typ     -           -           -                pass
test ports      untimed          ``-``           fast    -           -           -                pass
==============  ===============  ==============  ======  ==========  ==========  ===============  ======
