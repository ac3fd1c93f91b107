; LANE PRODUCT RANGES, 24-BIT SIGNED KAP AND PIM
(declare-fun kr () Int) (declare-fun ki () Int) (declare-fun pr () Int) (declare-fun pi () Int)
(define-fun in24 ((v Int)) Bool (and (>= v (- 8388608)) (<= v 8388607)))
(assert (and (in24 kr) (in24 ki) (in24 pr) (in24 pi)))
(define-fun fits ((v Int) (w Int)) Bool (and (>= v (- (^ 2 (- w 1)))) (< v (^ 2 (- w 1)))))
(define-fun re () Int (+ (* kr pr) (* ki pi)))
(define-fun im () Int (- (* ki pr) (* kr pi)))
(push) (assert (not (and (fits (+ kr ki) 25) (fits (+ pr pi) 25) (fits (- pr pi) 25)))) (check-sat) (pop)
(push) (assert (not (fits re 49))) (check-sat) (pop)
(push) (assert (not (fits im 48))) (check-sat) (pop)
; the identities behind the three products
(push) (assert (not (= re (- (* pr (+ kr ki)) (* ki (- pr pi)))))) (check-sat) (pop)
(push) (assert (not (= im (- (* pr (+ kr ki)) (* kr (+ pr pi)))))) (check-sat) (pop)
; controls: 48 bits for re and 47 for im must fail
(push) (assert (not (fits re 48))) (check-sat) (pop)
(push) (assert (not (fits im 47))) (check-sat) (pop)
